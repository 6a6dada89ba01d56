Sign-off of release 1.3's top in the working copy
=================================================

``signoff run signoff/darwen_bem.toml -j 4 --record`` on the layout of commit
b2458e0 (the metal-only change in ``build/eco/darwen_bem``), started at
18:19 and finished after 38 minutes 45 seconds.

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 181 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  power        4 of 4 items passed, 591 s
   PASS  slack        45 of 45 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  rtl          6 of 6 items passed, 852 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1356 s
   PASS  mutants      2 of 2 items passed, 1574 s
           note: survivor 102 (control): rtl/bem_scheduler.sv:130: '~fetch_done' stuck at 1, in the logic of u_scheduler.first_issue
   FAIL  levels       0 of 1 items passed, 0 s
           fail bem_carrier: build/signoff/bem_carrier/report.json says PASS, but changed since: rtl/bem_regs.sv, rtl/bem_combiner.sv, rtl/darwen_bem.sv
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       17 of 17 items passed, 743 s
   SIGNOFF FAIL darwen_bem (not signed off): 31 passed; failed: levels; not applicable: rebuilt, record

The only failure is ``levels``: the partition's report in the working copy is
release 1.2's, and the partition's sign-off runs the top's bench, whose RTL has
changed since. The partition's layout is release 1.0's and unchanged; its
sign-off is run again with release 1.3's sources in the clean clone's ``make
signoff``, ahead of the top, which is the run of record (runs/release-3.rst).
Every other check passed.

.. list-table:: Figures against release 1.2's sign-off (rebuild-2)
   :header-rows: 1

   * - figure
     - goal
     - release 1.2
     - release 1.3
   * - cells added, removed, moved, resized
     - 0 each
     -
     - 0 each
   * - nets routed again
     - at most 100
     -
     - 43
   * - power (``power_mw``)
     - at most 44.3 mW
     - 43.85 mW
     - 43.86 mW
   * - cell area
     - at most 581,842 um2
     - 579,191 um2
     - 579,191 um2
   * - setup, hold (func)
     - release 1.2 less 0.157 ns
     - +0.538, +0.0745 ns
     - +0.538, +0.0745 ns
   * - wire length
     -
     - 2,363,890 um
     - 2,366,110 um
   * - mutants (all, control)
     - 26 of 30, 14 of 20
     - 30, 19
     - 30, 19
   * - faults
     - every one caught
     - 7
     - 17

Every one of the 45 slack items (setup, hold, recovery, removal, output setup
and hold, pulse width and minimum period, in both modes at the three corners) is
within 0.005 ns of release 1.2's; the largest change is recovery in functional
mode at slow, +3.560 to +3.556 ns, on the reset leaf that the flag joins.

Mutant survivor 102, an extra plan-RAM read after the walk's last entry, still
survives here: the sign-off bench sees only the ports, and no port shows that
read. The release tests (``make release-tests``) now assert that the walk
issues no plan-RAM read after its last entry, and the same fault as a patch
(``tests/cases/fault_plan_read_after_walk.patch``) fails them
(``make release-tests-bad``). Those tests read signals inside the design, so
they stay out of sign-off's mutant runs.
