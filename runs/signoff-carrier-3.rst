Sign-off of the partition, third and fourth whole runs
======================================================

Run 3: ``signoff run signoff/bem_carrier.toml -j 8 --record`` at commit 7d976db
(layout 3, rebuilt unchanged; bench with the plan256 run and the added ordering
and reset checks), 15 minutes: **SIGNOFF PASS**, 28 passed; not applicable:
frozen, rebuilt, levels, goals, faults, record. The figures equal run 2
(runs/signoff-carrier-2.rst): setup +0.420 ns, hold +0.050 ns, power 7.84 mW,
33,284 cells; the bench's 14 items and 22 gate-simulation items passed.

::

   PASS  slack        42 of 42 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bem_carrier: 28 passed

Three partition mutants still survive (the host-idle and first-flag faults of
the wave fetch and the pair-stage term of its busy output); the partition bench
runs through the top, and why these show at no top-level output is in the
README's open list.

Run 4 repeats run 3 at commit c60bbc3, whose only change is that GDS files are
written without timestamps, so that the partition's GDS judged here is the file
that the top reads.

Run 5 repeats run 3 at commit 6b815a6 on layout 3 rebuilt from a clean build
area (15 minutes, SIGNOFF PASS, 28 passed, same figures). The later GDS
changes of commits 3aab5bb and 4f06157 alter only the top's stream, and the
partition's GDS stayed the same file, byte for byte.
