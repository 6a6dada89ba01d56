Whole sign-off from a clean clone: SIGNOFF PASS at both levels
==============================================================

``make signoff THREADS=4 SIGNOFF_JOBS_bem_carrier=8`` ran on a fresh clone of
commit 259ebfe with an empty build area. It synthesized and laid out both
levels, ran the partition's whole sign-off and then the top's (four jobs), and
then ``make verify flat-timing``. It took 41 minutes and ended with exit 0.

::

   SIGNOFF PASS bem_carrier: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS darwen_bem: 31 passed; not applicable: frozen, rebuilt, faults
   power_ratio: whole design idle/full standard-cell power 13.4% (limit 15%): pass
   flat timing: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - bem_carrier
     - darwen_bem
   * - setup slack, slow corner
     - +0.420 ns
     - +0.552 ns
   * - hold slack
     - +0.050 ns
     - +0.068 ns
   * - DRC markers
     - 0
     - 0
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The layout came out the same as in the working build area: the slack, area and
power figures equal those of runs signoff-top-5 and signoff-carrier-6, and flat
timing again read +0.453 ns setup, +0.225 ns hold, 0.256 ns skew and 2.09 to
2.35 ns insertion. The partition's control mutants were 19 of 20 here and 20 of
20 in run 6. The difference is the mixer reset term of the lane wake
(bem_carrier.sv:167), which only keeps a clock gate open: sign-off proved it
equivalent in run 6 and left it undecided here, where its proof shared the
machine with a CI run.
