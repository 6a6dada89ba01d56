Release 1.6: sign-off
=====================

Working copy
------------

Every level was built on a new machine from the committed files, the
partitions from 2a423af with release 1.5's final digests (5c64b3b2,
f1eee240). The whole sign-off ran one level at a time with ``--record``:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: rebuilt, levels, record      (23 min, -j 8)
   SIGNOFF PASS darwen_bem: 32 passed; not applicable: rebuilt, record               (56 min, -j 4)

The top's run was on its layout before the antenna diode, and its faults check
caught both new faults (19 of 19). Its figures were recorded: setup +0.085 ns,
hold +0.074 ns, 47.40 mW, 23,228 synthesized cells, wire length 2.31 m, which
moved 3% from release 1.4's layout. The derivative's top was recorded by a run
of its figure checks only (``--only bench,size,placement,routing,slack,
constrained,exceptions --record``): its wire length moved 5%. Its power was
left at release 1.5's record, because the top's power reads the partition's
own sign-off, which that build did not yet have. A first such run with the
power check wrote 15.1 mW, the top's own cells alone, and was not kept.

Clean clone
-----------

Commit b1a4e16 was cloned into a fresh folder with the lock beside it, and
``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8
SIGNOFF_JOBS_bem_carrier_one_lane=8`` started there at 00:18. The release 1.4
product (two lanes) comes first:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

Both record checks passed (24 and 26 figures within 2% of runs/signoff.csv).
The final DEFs have the working copy's digests: ``bem_carrier`` 5c64b3b2
(release 1.5's), ``darwen_bem`` dafb8351 (new, with the diode).

.. list-table:: Sign-off figures of the clean clone
   :header-rows: 1

   * - figure
     - ``bem_carrier``
     - ``darwen_bem`` (release 1.4)
   * - setup at slow, hold at fast
     - +0.063, +0.032 ns
     - +0.085, +0.074 ns (+0.081, +0.073)
   * - power
     - 8.56 mW
     - 47.40 mW (47.39)
   * - synthesized and placed cells
     - 33,117 and 37,681
     - 23,228 and 29,583 (23,248 synthesized)
   * - cell area, wire length
     - 581,216 um2, 1.49 m
     - 576,613 um2 (575,938), 2.31 m (2.39)
   * - static IR drop
     - 0.030%
     - 0.083% (0.074%)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - lines and branches covered
     - 99.10%, 99.19%
     - 99.02%, 97.58%

The two-lane product's own checks then passed, each with its bad cases failing
as they must: scan shift through all 20 chains, reset from X,
the power ratio (top idle 6.392 mW, idle over full load 9.7% at 196.65 mW, as
release 1.4), flat timing (setup +0.063 ns, skew 0.464 ns, local skew 0.176 ns
at the plan RAM), the clock spread, the strict antenna deck (0 markers), the
hand-off views with the LEF and view checks, the lockstep against release 1.3
with the mends (12 of 12) and its four bad cases, the release tests, the walk
lag (8, 1 and 8 cycles) and its bad case, the reset trees and the final
netlists' equivalence. The run went on to the derivative at 02:03.

The derivative's half:

.. code-block:: text

   SIGNOFF PASS bem_carrier_one_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem_one_lane: 32 passed; not applicable: frozen, rebuilt

The final DEFs are ``bem_carrier_one_lane`` f1eee240 (release 1.5's) and
``darwen_bem_one_lane`` 388a9be9 (the working copy's). The top's power, 51.88
mW, is within 0.2% of the release 1.5 figure that its record kept, so the
record check passed without a new power row.

.. list-table:: Sign-off figures of the clean clone, derivative
   :header-rows: 1

   * - figure
     - ``bem_carrier_one_lane``
     - ``darwen_bem_one_lane`` (release 1.5)
   * - setup at slow, hold at fast
     - +0.064, +0.021 ns
     - +0.080, +0.081 ns (+0.074, +0.065)
   * - power
     - 9.19 mW
     - 51.88 mW (51.96; goal 52.4)
   * - synthesized and placed cells
     - 16,809 and 19,407
     - 22,683 and 29,262
   * - cell area, wire length
     - 303,952 um2, 0.77 m
     - 567,276 um2 (566,555), 2.28 m (2.17)
   * - static IR drop
     - 0.023%
     - 0.073% (0.059%)
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - lines and branches covered
     - 99.10%, 99.19%
     - 99.02%, 97.58%

The derivative's own checks then passed with their bad cases failing as they
must: idle over full load 12.1% (limit 15%), the strict antenna deck 0
markers, the lockstep against release 1.3 at one lane with the mends 12 of 12,
the walk lag (8, 1 and 8 cycles), the workload's two faults and the rest of the
set as for the two-lane product. ``make signoff`` ended with exit 0 after 3
hours 14 minutes, and its largest process held 4.6 GB. It took an hour longer
than release 1.5's clean clone, mostly because the tops' faults check now runs
19 faults and CI ran beside the first 40 minutes.

Release bars
------------

A second clean clone of b1a4e16, with the lock beside it, ran the same ``make
signoff`` from 06:19 on 2026-12-25, with CI of f09da7d beside it for its first
51 minutes. It ended with exit 0 after 5 hours 10 minutes with 4.6 GB at most,
SIGNOFF PASS at the four levels (32, 33, 31 and 32 passed), and final DEFs with
the same digests as above (5c64b3b2, dafb8351, f1eee240, 388a9be9). Then
``signoff run signoff/NAME.toml --release -j 8``, one level at a time, each in
its own ``--out`` folder:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 32 passed; not applicable: rebuilt, levels      (38 min, 4.3 GB)

It ran beside the last 37 minutes of ``make signoff`` (the strict antenna deck
and the derivative's own checks), which is why it took twice the partition's
sign-off time. ``bem_carrier_one_lane`` was stopped unfinished after 21
minutes, at the session's time limit, with its first 26 checks passed (up to
``ir``) and ``gatesim``, ``mutants``, ``faults``, ``goals`` and ``record`` not
yet run: no verdict. ``--release`` was not run at ``darwen_bem`` or
``darwen_bem_one_lane`` for release 1.6.
