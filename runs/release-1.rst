Release 1.0 from a clean clone
==============================

Release 1.0 is commit ebfa6e8, tagged ``v1.0``. It was cloned into an empty
folder with a fresh build folder, and these ran there one after the other:

::

   make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8
   signoff run signoff/bem_carrier.toml --release -j 8
   signoff run signoff/darwen_bem.toml --release -j 4

.. list-table::
   :header-rows: 1

   * - run
     - result
     - wall time
     - largest process
   * - ``make signoff``: synthesis, layout of both levels, both whole sign-off
       runs, ``make verify``, flat timing with both cell libraries, the strict
       antenna run and its bad case, ``make handoff``
     - exit 0; ``SIGNOFF PASS bem_carrier: 30 passed``, ``SIGNOFF PASS
       darwen_bem: 31 passed``
     - 51 min 55 s
     - 4.3 GB
   * - ``bem_carrier --release``
     - ``SIGNOFF PASS bem_carrier: 30 passed``
     - 7 min 8 s
     - 4.1 GB
   * - ``darwen_bem --release``
     - ``SIGNOFF PASS darwen_bem: 31 passed``
     - 15 min 1 s
     - 4.3 GB

Every figure came out as in the working build of the same layout
(runs/signoff-7.rst): the record check passed at both levels (19 and 21 items
within 2% of runs/signoff.csv), with partition setup +0.526 ns and hold
+0.050 ns, top setup +0.027 ns (shift) and hold +0.058 ns, power 7.84 mW and
50.56 mW. Flat timing gave the same slow setup of +0.410 ns, fast hold of
+0.060 ns and skew of 0.260 ns; the strict antenna deck gave 0 markers on the
merged top GDS and 7 on its bad case; the model budget check and the abstract
checks passed; idle over full power was 13.4%.

At a release the partition's mutants are counted with the design's own bench
alone: 27 of 30 (90%) and control 18 of 20 (90%), against bars of 85% and 70%.
The survivors there are the two of runs/mutants-1.rst and three that only the
partition bench catches (3, 92, 94), as that record foresaw.

Continuous integration
----------------------

``.ci/run`` on a second fresh clone of ebfa6e8, with an empty home directory and
``THREADS=4``, ran beside the release runs: 54 passed, 0 failed, 14 minutes
(``ci exit 0 after 884 s``).

Not run
-------

The density rules and fill, as listed in the README. The largest process is the
peak resident memory of the largest single process that each command started,
not the sum over the parallel jobs.
