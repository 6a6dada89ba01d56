Sign-off of the top level, first whole run: SIGNOFF FAIL
=========================================================

``signoff run signoff/darwen_bem.toml -j 8 --record`` ran on layout 3 of both
levels, rebuilt unchanged at commit 8faccfa, with the bench of that commit. It
took 2 hours 40 minutes, most of it in DRC. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

::

   PASS  lock, design (14), size, structure, placement, antenna, crossings (8)
   PASS  bench (14), equiv, grid, parasitics, electrical (19), corners (12)
   PASS  slack (45 of 45), coverage, constrained (19), clocks (16), power
   PASS  exceptions, sdc (23), rtl (6), gatesim (20), ir, routing, macros (15), mutants
   FAIL  lvs    11 of 12; gds/macros: 1 macros differ from their own GDS files: bem_carrier
   ERROR drc    2 of 3; the layout checker exited with -9 (out of memory) on one part
   FAIL  levels bem_carrier: no run of its own has judged this GDS
   SIGNOFF FAIL darwen_bem (not signed off): 27 passed; failed: drc, lvs, levels

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.551 ns
   * - hold slack
     - +0.060 ns
   * - power, top's own cells, from the workload run
     - 19.2 mW (estimate; partitions counted only through their views)
   * - start latency, every burst, lane and carrier
     - 24 cycles, spread 0
   * - stream rate, bursts at once
     - 1,000 samples per 1,000 cycles, 8
   * - mutants
     - 24 of 30 caught, 16 of 20 control mutants; six survivors listed in the README

Causes of the three failures:

- ``lvs`` and ``levels``: the build area had been lost and rebuilt, and the
  partition's own whole run on the rebuilt GDS (signoff-carrier-3) started only
  after this run. The partition cell in the top's GDS has the same shapes as the
  partition's own GDS on every layer.
- ``drc``: two parts of the flat rule deck were killed by the kernel at about
  14 GB each, with six parts running side by side. The top's GDS held every
  library cell's shapes twice (an inverter had 88 shapes instead of 44), because
  each partition GDS carries its own copies of the library cells and the stream
  added them to the cells already read. Commit c60bbc3 streams each cell once.

Not judged by this run: DRC of the whole top (the run ended before every part
finished), LVS of the partition instances through the top, and the levels check.
A second whole run on the corrected GDS, with at most four jobs so that the
flat DRC parts fit in memory, has not been made.
