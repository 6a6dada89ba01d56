Size as placed and the cost of a lane
=====================================

The plan put the design at about 124,000 placed cells. This record sets the
synthesized and placed counts side by side and measures what a lane costs, for
the corrected size in the *Darwen-BEM specification*, section Size.

Placed cells are sign-off's ``placed_cells`` figure (the final layout without
fill cells; the kit needs no taps) from the whole runs at commit 05d168e
(partition, runs/signoff-carrier-3.rst) and 88eee12 (top,
runs/signoff-top-2.rst). A count of the components in each final DEF, fill and
macros taken out, gives the same numbers. The top's 28,412 include 148 antenna
diodes at the partition inputs.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - placed over synthesized
   * - ``bem_carrier``, one copy
     - 33,284
     - 37,650
     - 1.13
   * - ``darwen_bem``, own cells
     - 22,822
     - 28,412
     - 1.24
   * - whole design
     - 155,958
     - 179,012
     - 1.15

``make lane-cost THREADS=4`` (about 10 seconds) synthesized the partition with
``LANES`` set to 1 and 3, from a copy of the package in the build folder:

::

   build/lane_cost/lanes_1 standard_cells 16845 standard_cells_without_buffers 16373 cell_area 247533.9
   build/lane_cost/lanes_3 standard_cells 49976 standard_cells_without_buffers 48577 cell_area 714676.5
   build/bem_carrier standard_cells 33284 standard_cells_without_buffers 32398 cell_area 479491.3

The second lane adds 16,439 cells and the third 16,692, so a lane costs about
16,600 synthesized cells and, at the partition's ratio of 1.13, about 18,700
placed. The rest of the partition (queue control, lane sum and port registers)
is under 300 cells. One lane in all four partitions is therefore about 75,000
placed cells, against the 44,000 of the first plan.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - placed cells, whole design
     - basis
   * - 1
     - about 104,000
     - measured size less four lanes
   * - 2
     - 179,012
     - measured
   * - 3
     - about 254,000
     - measured size plus four lanes; does not fit 7 mm2 at 62%

Only ``LANES`` = 2 was laid out. The other two rows are estimates from
synthesis.
