Sign-off of release 1.2
=======================

Both levels were run whole in the working copy, the partition first at ``-j 8``
and the top at ``-j 4`` with ``--record``, on the layouts of commit bad79bb and
the configurations of commit 96fe43c. The partition is release 1.0's layout,
read against release 1.2's RTL: its bench runs the whole design, so it was run
again.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time, largest process
   * - ``bem_carrier``
     - SIGNOFF PASS, 31 passed, record 19 of 19, faults 2 of 2
     - 18 min, 4.3 GB
   * - ``darwen_bem``
     - SIGNOFF FAIL: 31 passed, faults 6 of 7
     - 24 min, 4.6 GB

The top's one failure was a fault patch of release 1.1,
``tests/cases/fault_scheduler_gate_reset_term.patch``, which still patched
``eco/rtl.patch`` and so did not apply (``patch exited with 1: 1 out of 1 hunk
ignored``). It was written again against ``rtl/darwen_bem.sv``, the bench fails
on it in 12 of 12 runs, and ``signoff run --only faults`` then passed 7 of 7.
Every other check of the top passed in the whole run, and the run of record for
the release is the one on a clean clone (runs/release-2.rst).

.. list-table:: The top's sign-off figures against release 1.1 (``darwen_bem_eco``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
     - bar (release 1.1 less 2% of the period)
   * - setup, func, slow / typ / fast (ns)
     - +0.547 / +2.319 / +2.846
     - +0.538 / +2.302 / +2.831
     - +0.390 / +2.162 / +2.689
   * - hold, func, slow / typ / fast (ns)
     - +0.318 / +0.172 / +0.058
     - +0.345 / +0.166 / +0.075
     - +0.161 / +0.015 / -0.099
   * - setup, shift, slow / typ / fast (ns)
     - +0.014 / +4.028 / +5.549
     - +2.150 / +4.528 / +5.731
     - -0.786 / +3.228 / +4.749
   * - hold, shift, slow / typ / fast (ns)
     - +0.318 / +0.172 / +0.058
     - +0.345 / +0.166 / +0.075
     -
   * - power (``power_mw``, goal at most 50.61)
     - 50.61 mW
     - 43.85 mW
     -
   * - cell area (goal at most 581,842 um2)
     - 564,895 um2
     - 579,191 um2, 574,488 without the 4,703 um2 of spare cells (+1.7%)
     -
   * - clock skew, latency (``clk_sample``)
     -
     - 0.158 ns, 2.299 ns
     -
   * - IR drop
     - 0.081%
     - 0.087%
     -
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     -

The shift-mode setup slack at the slow corner is now the bridge's path from
``rst_sample_n`` described in runs/reset-tree-1.rst, and no longer a reset tree
path. Frozen ports, pins, pin order and outline passed against the extract of
release 1.1's DEF, DRC found no marker and LVS passed with the spare cells in
both netlists. Coverage at the top is 99.0% of lines and 97.6% of branches.

Survivors
---------

- Partition 24, 25 and 104 (control) are release 1.1's survivors with the reasons
  given in runs/signoff-8.rst. 24 is caught by the lane gate's assertion, and
  fault ``fault_lane_gate_held_open`` shows that.
- Top 102 (control), ``~fetch_done`` stuck at 1 in ``u_scheduler.first_issue``:
  after the walk ends the mutant issues one more read of the last entry's first
  word, whose data only reloads ``release_hold`` and ``terminal_hold``, and the
  next walk overwrites both before a push can read them, so no port sees it.
