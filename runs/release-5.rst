Release 1.5 from a clean clone
==============================

Commit 5cafbf7 was cloned on 2026-12-24 into a fresh folder with the lock beside
it, and ``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8
SIGNOFF_JOBS_bem_carrier_one_lane=8`` ran there: release 1.4's two levels and
their own checks, then the derivative's. It ended with exit 0 after 2 hours 18
minutes, and its largest process held 4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt
   SIGNOFF PASS bem_carrier_one_lane: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem_one_lane: 32 passed; not applicable: frozen, rebuilt

Every own check of both products passed, and each of the 58 bad cases failed as
it must: 25 for each product (the lane and partition benches, scan shift, reset
from X, the power ratio and its bars, flat timing, the clock spread, the reset
trees, the resolved constraints, the timing model, the lockstep with its DAC
offset and lane cases, the release tests and the two ``dac_controls`` faults)
and 8 that run once (release 1.4's LEF, view and abstract checks and the strict
antenna deck's case, 7 markers, and the derivative workload's two faults). The
strict antenna deck found 0 markers on each top. The final DEFs have the
digests of the working copy's layouts:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, MD5
     - as
   * - ``bem_carrier``
     - 5c64b3b2...
     - release 1.4's clean clone (runs/release-4.rst)
   * - ``darwen_bem``
     - e9f6443c...
     - release 1.4's clean clone
   * - ``bem_carrier_one_lane``
     - f1eee240...
     - runs/signoff-12.rst
   * - ``darwen_bem_one_lane``
     - 9897d1c8...
     - runs/signoff-12.rst

So release 1.4 is built and signed off on main exactly as it was, and every
figure of runs/signoff-11.rst and runs/signoff-12.rst holds for this commit.

Then ``signoff run --release``, whose bars leave nothing open, ran in the same
clone at each level with its own ``--out``, one level at a time, partitions
first at ``-j 8`` and tops at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
     - largest process
   * - ``bem_carrier``
     - SIGNOFF PASS, 32 passed
     - 9 min 56 s
     - 4.3 GB
   * - ``bem_carrier_one_lane``
     - SIGNOFF PASS, 31 passed
     - 7 min 48 s
     - 2.8 GB
   * - ``darwen_bem``
     - SIGNOFF PASS, 33 passed
     - 27 min 59 s
     - 4.6 GB
   * - ``darwen_bem_one_lane``
     - SIGNOFF PASS, 32 passed
     - 25 min 18 s
     - 4.5 GB

CI (``.ci/run`` in a fresh clone with an empty home, ``THREADS=4``) passed on
5fa5fac, whose build inputs are those of 5cafbf7: 99 passed, 0 failed, in 30
minutes. Its peak memory was not measured. The run before it, on 68b3610, had
98 passed and 1 failed (the flow report check on release 1.4's new pending
row), fixed in b7d43d0.

Not in this run: the extension of ``plan256`` at one lane and the mutant
figures it gives (runs/mutants-3.rst), which landed after 5cafbf7.
