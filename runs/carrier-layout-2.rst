Partition layout 2: narrowed lanes in a slightly larger outline
===============================================================

The RTL of commit 43abf0f (narrowed lanes) was laid out first in a trial
outline of 1,092.48 x 1,309.14 um, which placed at 60.9%. Since the tree and
routing add about 2.6 points, the outline was set to 1,098.72 x 1,316.70 um
(1.2:1, on the track and row grids), commit eafd381, and the whole partition
flow was run with ``make layout-bem_carrier THREADS=4``.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (ns)
     - hold (ns)
     - utilization
     - other
   * - floorplan
     - 
     - 
     - 57.8%
     - 
   * - place
     - +0.547
     - 
     - 59.7%
     - ``scan_en`` tree fan-out at most 8
   * - cts
     - +0.631
     - +0.100
     - 61.3%
     - SRAM local skew 0.169 ns
   * - route
     - +0.635
     - +0.100
     - 61.5%
     - 0 overflow, 0 DRC, 0 antenna
   * - final, extracted
     - +0.537
     - +0.045
     - 61.5%
     - 

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - layout 1
     - layout 2
   * - partition outline (um)
     - 1,051.68 x 1,260.00
     - 1,098.72 x 1,316.70
   * - standard cells at floorplan (um2)
     - 617,259
     - 541,509
   * - final utilization
     - 80.3%
     - 61.5%

The worst setup path is still the bank read into its output register (the
macro's 6.7 ns clock-to-output). The larger partition made the die 7.10 mm2
with the planned 460 um spine, so the spine was narrowed to 414.24 um (top
layout 1).
