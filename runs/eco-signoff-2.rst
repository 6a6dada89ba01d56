Release 1.1 from a clean clone, final ECO
=========================================

A fresh clone of commit 253cd6e, with its build folder inside the clone, ran
``make eco-signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=6``. It rebuilt release
1.0's layout of both levels, made the ECO on the top (the read-back as a
hand-written patch), finished it and wrote its timing views, then ran the whole
sign-off of both release 1.1 configurations and the project's own checks on the
ECO. It ended with exit 0 after 44 minutes, and the build folder held 5.0 GB.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/bem_carrier_eco.toml``
     - SIGNOFF PASS, 31 passed, record 19 of 19, faults 2 of 2
   * - ``signoff run signoff/darwen_bem_eco.toml``
     - SIGNOFF PASS, 33 passed, record 21 of 21, faults 2 of 2; 165 cells
       added, 0 removed, 0 moved, 363 nets routed again
   * - ``make eco-eq-bad``
     - release 1.0's netlist is not equal to the patched RTL, as it must be
   * - ``make eco-bench-bad``
     - both RTL faults fail the ``dac_controls`` run
   * - ``make eco-flat-timing``
     - slow +0.410 / +0.314 ns, fast hold +0.060 ns; kit revision slow +0.069 ns,
       fast hold +0.046 ns
   * - ``make eco-verify``
     - lane latency, scan shift through every chain, reset from X (621 checks),
       idle over full power 13.4%
   * - ``make eco-handoff``, ``make eco-views-bad``
     - partition views, top LEF, SDC files and macro list equal to release 1.0's;
       the bad reference fails

The records passed, so every figure of both runs lies within 2% of those that
the working build recorded in ``runs/signoff.csv`` (runs/signoff-8.rst), and the
ECO's figures and flat timing equal runs/eco-1.rst.

CI (``.ci/run``) on a fresh clone of the same commit with an empty home
directory passed 72 steps and failed none in 32 minutes.

The run of runs/eco-signoff-1.rst was on the earlier ECO, which copied the
patched netlist's cones whole and ended SIGNOFF OPEN at the top.
