Release 1.2 from a clean clone
==============================

Release 1.2 is commit 1f3161b. It was cloned into an empty folder with the
locked files beside it and built with ``make signoff THREADS=4
SIGNOFF_JOBS_bem_carrier=8``. The run ended with exit 0 after 60 minutes; its
largest process held 4.6 GB. The rebuilt layouts are the working copy's, byte
for byte (both final DEFs have equal digests).

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

The top's record check compared its figures with ``runs/signoff.csv`` as the
working copy's run wrote it, and passed; the faults check passed 7 of 7. The
partition's mutants were 28 of 30 and 20 of 20 in control logic (mutant 104 was
set aside by rule this time), the top's 30 of 30 and 19 of 20.

Every own check of ``make signoff`` passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - verify: lane latency, scan shift through all 20 chains, reset from X
     - pass, each with its bad case (reset from X: 621 checks)
   * - power against release 1.2's bars
     - top idle 6.263 mW (at most 7.0), whole design 182.47 mW at full load (at
       most 189.55), idle over full 9.7% (at most 10%); the bad case fails
   * - flat timing, func, three corners
     - slow +0.410 / +0.283, typ +2.362 / +0.166, fast +2.880 / +0.076 ns
       (setup / hold); raw reset bounds +4.755 and +7.107 ns at slow
   * - flat timing, shift
     - slow +2.082 ns, the raw reset bound through the bridge
   * - flat timing, kit cell library
     - slow +0.069, fast hold +0.054 ns
   * - strict antenna deck on the merged GDS
     - 0 markers (31 rules), 16 minutes; the bad case is refused
   * - hand-off views
     - 26 views with a manifest; abstracts, port budgets, the LEF's pins and
       the partition's views pass, and their bad cases fail
   * - bench faults, lockstep, release tests, reset trees
     - each passes, and each bad case fails

``signoff run --release`` was then run in the same clone, one level at a time,
each with its own ``--out``: the partition in 9 minutes at ``-j 8`` and the top in
20 minutes at ``-j 4``, each with a largest process of 4.3 and 4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

CI on a fresh clone of commit 1f3161b with an empty home passed: 64 passed, 0
failed, 18 minutes, largest process 2.3 GB.
