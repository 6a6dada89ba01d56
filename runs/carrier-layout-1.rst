Partition layout 1: the first outline was too small
===================================================

The first partition layout ran from the RTL of commit a7a9f40 (full 16-bit
interpolator) in the planned outline of 1,051.68 x 1,260.00 um, through every
stage to a routed database and the abstracts.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (ns)
     - hold (ns)
     - utilization
     - other
   * - floorplan, after the scan swap
     - 
     - 
     - 75.3%
     - 617,259 um2 of cells over 819,278 um2 free
   * - place
     - +0.546
     - 
     - 77.7%
     - 
   * - cts
     - +0.640
     - +0.100
     - 79.5%
     - latency 1.31 to 1.50 ns, skew 199 ps
   * - route and final
     - +0.528
     - +0.043
     - 80.3%
     - 0 overflow, 0 DRC, 0 antenna

Timing and routing closed, but utilization on the specification's basis was
80.3% against 62%. The cells were 0.617 mm2 before any repair, against the
plan's 0.55 mm2 after repair, because each lane synthesized to 17,600 cells
instead of 11,000 (runs/synthesis.rst). Growing the partition to 62% at that
size would have made the die 7.6 mm2, over the 7 mm2 limit.

Fix: the lane arithmetic was narrowed (14-bit samples into the interpolator,
10-bit fraction, 11-bit sine and cosine), commit 5c630a3, which took a lane
to 14,743 cells. Partition layout 2 records the result.

Not run here: IR drop with the bench's activity, DRC and LVS decks, power.
