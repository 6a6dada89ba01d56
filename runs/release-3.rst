Release 1.3 on clean clones
===========================

Each run below started from a fresh clone of the commit named, with the lock
beside it, in a folder of its own under ``/var/cache``.

First clone: commit 0dd6e1c
---------------------------

``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8`` stopped after 61 minutes
(largest process 4.7 GB) at the top's sign-off, on the record check alone:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: frozen, rebuilt, levels
   FAIL  record       20 of 21 items passed, 0 s
           fail excepted_endpoints: 4582, recorded as 4576 (within 0.02)
   SIGNOFF FAIL darwen_bem (not signed off): 32 passed; failed: record; not applicable: rebuilt

The commit still held release 1.2's sign-off figures in ``runs/signoff.csv``. The
change adds the flag's six timing endpoints under exceptions (4,576 to 4,582),
and the working copy's ``--record`` run wrote the new figures only in commit
62af886. Every other check of both levels passed, among them frozen, goals,
faults (17 of 17), mutants, gate simulation, DRC and LVS. The make stopped at
that failure, so the own checks did not run in this clone.

CI: commit 62af886
------------------

``HOME=$(mktemp -d) CI=true THREADS=4 bash .ci/run`` on a fresh clone: 71
passed, 0 failed, in 30 minutes, largest process 2.8 GB. It builds both levels
to GDS, makes the metal-only change and runs its equivalence, new paths and mask
diff with their bad cases, and runs the lockstep, the release tests and
sign-off's bench, coverage and mutants at both levels.

Second clone: commit c6259ee
----------------------------

Started at 19:43 with the same command, followed by ``signoff run --release`` at
both levels. Both levels' sign-off passed:

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

``make signoff`` ended with exit 0 after 80 minutes; its largest process held
4.6 GB. Every own check passed, each bad case failed as it must:

- verify: lane latency, scan shift through all 20 chains of the top and the
  partition's, reset from X, and power (top idle 6.271 mW, whole design 9.7%,
  full load 182.47 mW against 184.3);
- flat timing at three corners, in shift mode and with the kit's cell library,
  with the same figures as the working copy (runs/eco-2.rst);
- the strict antenna deck on the top's GDS: 0 markers (31 rules);
- the hand-off with its abstract, model, LEF (byte for byte release 1.0's pins)
  and view checks (the partition's ten views with release 1.0's digests);
- bench faults, lockstep (12 of 12), release tests and their bad cases, the
  plan-read fault among them;
- reset trees, mask diff (7 layers, all within Metal1 to Metal4 and Via1 to
  Via3), the change's equivalence and new paths.

The final netlist it built equals the committed ``eco/darwen_bem_final.v.gz``.

.. list-table:: Mutants of the clean clone's sign-off
   :header-rows: 1

   * - level
     - all
     - control
     - survivors
   * - ``bem_carrier``
     - 28 of 30
     - 19 of 20
     - 24, 25 and 104, as in release 1.2 (runs/signoff-9.rst)
   * - ``darwen_bem``
     - 30 of 30
     - 19 of 20
     - 102, which the release tests catch (runs/signoff-10.rst)

``signoff run --release`` then passed at both levels, each with its own
``--out``: the partition in 11 minutes, the top in 28 minutes.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt
