Release 1.4 from a clean clone
==============================

Commit ffb068f was cloned on 2026-12-24 into a fresh folder with the lock beside
it, and ``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8`` ran there. It ended
with exit 0 after 72 minutes 51 seconds, and its largest process held 4.6 GB.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

Every own check passed, and each of the 37 bad cases failed as it must: the
lane and partition benches, scan shift, reset from X, power, flat timing,
the reset trees, the strict antenna deck (0 markers on the top, 7 on its bad
case), the LEF and view checks, the lockstep and its DAC offset, the release
tests and the two ``dac_controls`` faults. Both final DEFs have the digests of
the working copy's layouts of runs/signoff-11.rst (partition MD5 5c64b3b2...,
top e9f6443c...), so every figure there holds for this commit.

Then ``signoff run --release``, whose bars leave nothing open, ran in the same
clone at each level with its own ``--out``: the partition passed in 14 minutes
and the top in 25.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS darwen_bem: 33 passed; not applicable: rebuilt

CI (``.ci/run`` in a fresh clone with an empty home, ``THREADS=4``) passed on
ffb068f: 64 passed, 0 failed, in 21 minutes, largest process 2.8 GB. It had
passed on ea7789a before, with the same counts.
