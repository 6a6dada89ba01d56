Sign-off of both levels after the ECO stage
===========================================

Both levels were rebuilt from commit fcded64: the partition with its new ECO
stage (one cell sized for the kit's later cell library) and its views written
from per-corner extraction, the top from its floorplan on those views, with the
TopMetal2 keep-outs clipped to the outline. Each level then had a whole run with
``--record``.

Partition
---------

``signoff run signoff/bem_carrier.toml -j 8 --record``, 12 min 47 s:
**SIGNOFF PASS**, 29 passed; not applicable: frozen, rebuilt, levels, faults,
record. The new die-area goal passed (1,446,685 against 1,447,000 um2).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-carrier-6 (05d168e)
     - signoff-carrier-7 (fcded64)
   * - setup, worst of modes and corners
     - +0.420 ns
     - +0.526 ns
   * - hold
     - +0.050 ns
     - +0.050 ns (shift, fast)
   * - power, workload
     - 7.84 mW
     - 7.84 mW
   * - IR drop
     - 0.03%
     - 0.02%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The ECO's sized cell sits on the path that bound setup before, so the
partition's own worst slack rose by 0.106 ns. One control mutant (104, lane 0's
``wake`` reset term) survived where the run before had set it aside
(runs/mutants-1.rst).

Top
---

``signoff run signoff/darwen_bem.toml -j 4 --record``, 18 min 19 s:
**SIGNOFF PASS**, 30 passed; not applicable: frozen, rebuilt, faults, record.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  placement    3 of 3 items passed, 52 s
   PASS  antenna      1 of 1 items passed, 59 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  crossings    8 of 8 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  electrical   19 of 19 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 301 s
   PASS  corners      12 of 12 items passed, 302 s
   PASS  slack        45 of 45 items passed, 302 s
   PASS  bench        15 of 15 items passed, 320 s
   PASS  rtl          6 of 6 items passed, 320 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  coverage     3 of 3 items passed, 385 s
   PASS  lvs          12 of 12 items passed, 430 s
   PASS  macros       15 of 15 items passed, 493 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  sdc          23 of 23 items passed, 524 s
   PASS  drc          3 of 3 items passed, 843 s
   PASS  gatesim      22 of 22 items passed, 852 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS darwen_bem: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-top-2 (88eee12)
     - signoff-top-6 (fcded64)
   * - setup, functional mode, slow
     - +0.552 ns
     - +0.547 ns
   * - setup, worst of modes and corners
     - +0.552 ns
     - +0.027 ns (shift, slow)
   * - hold
     - +0.068 ns
     - +0.058 ns (fast)
   * - power, workload
     - 50.59 mW
     - 50.56 mW
   * - IR drop
     - 0.058%
     - 0.081%
   * - placed cells
     - 28,412
     - 28,493
   * - DRC
     - 0 markers
     - 0 markers (862 rules)

The thinnest slack of the top is now in shift mode: ``rst_sample_n`` through the
reset synchronizer's scan bypass to ``u_terminal.term_done``, 9.36 ns against the
10 ns bound of the raw reset port, +0.027 ns. Its route is a chain of 22
buffers, ten of them the smallest size, which the repairs strung on a
path that was met. It passes, but it is the first path to watch when the top is
laid out again.

Flat timing, the strict antenna run and the hand-off views on the same layout
are in runs/flat-timing-4.rst, runs/antenna-1.rst and runs/handoff-1.rst.
