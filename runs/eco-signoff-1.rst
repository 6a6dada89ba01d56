Release 1.1 from a clean clone
==============================

A fresh clone of commit 0dd3f53, with its build folder inside the clone, ran
``make eco-signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=6``. It rebuilt release
1.0's layout of both levels, made the ECO on the top, finished it and wrote its
timing views, and then ran the whole sign-off of both release 1.1
configurations and the project's own checks on the ECO. It ended with exit 0
after 43 minutes, and the build folder held 5.0 GB.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/bem_carrier_eco.toml``
     - SIGNOFF PASS, 31 passed, record 19 of 19, faults 2 of 2
   * - ``signoff run signoff/darwen_bem_eco.toml``
     - SIGNOFF OPEN, 32 passed, record 21 of 21, faults 2 of 2; open: goals
       (``nets_rerouted`` 691 against 500)
   * - ``make eco-eq-bad``
     - release 1.0's netlist is not equal to the patched RTL, as it must be
   * - ``make eco-bench-bad``
     - both RTL faults fail the ``dac_controls`` run
   * - ``make eco-flat-timing``
     - slow +0.410 / +0.312 ns, fast hold +0.060 ns; kit revision slow +0.069 ns,
       fast hold +0.046 ns
   * - ``make eco-verify``
     - lane latency, scan shift through every chain, reset from X (621 checks),
       idle over full power 13.4%
   * - ``make eco-handoff``, ``make eco-views-bad``
     - partition views, top LEF, SDC files and macro list equal to release 1.0's;
       the bad reference fails

The records passed, so every figure of both runs lies within 2% of those in
``runs/signoff.csv`` from the working build (runs/signoff-8.rst), and the flat
timing figures equal runs/eco-1.rst.

CI (``.ci/run``) on a fresh clone of commit eb831b0 with an empty home
directory passed 72 steps and failed none in 31 minutes, among them the release
1.1 sources and bench, the ECO with its equivalence and frozen check, flat
timing, verify, hand-off and the mutants of all four configurations. The
commits after eb831b0 up to 0dd3f53 add records, documents, the ECO picture and
its script options.
