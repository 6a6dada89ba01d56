Idle power on layout 3
======================

``make power-ratio`` was run on the routed netlists of layout 3 (rebuilt
unchanged at commit 4b869c4) with the bench of commit 4b869c4, at the typical
corner, over 5,000 sample cycles of the idle and workload runs. Activity was
matched by name as in power-1 (4,161 of 4,233 flip-flops in each partition,
5,491 of 5,574 at the top). All figures are estimates.

.. list-table::
   :header-rows: 1

   * - part
     - idle (mW)
     - full (mW)
     - ratio
   * - four partitions
     - 11.50
     - 147.93
     - 7.8%
   * - top's own cells
     - 13.96
     - 41.55
     - 33.6%
   * - whole design
     - 25.46
     - 189.48
     - 13.4% (limit 15%)

The result agrees with power-1 (13.5%), whose partition figures came from a
trial layout. The margin is 1.6 points. The top's ungated branch (its clock
tree, time base and the port registers toward the partitions) is most of the
idle power.

A second engine that takes the same script gave 11.2% from the same inputs, but
reported the SRAMs at almost no power with their clocks running, so its figure
is not used (``tools/README.rst``). ``make power-ratio-bad``, which swaps the
idle and workload activity, failed as it must.
