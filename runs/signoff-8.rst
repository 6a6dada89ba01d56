Sign-off of release 1.0 again, and of release 1.1
=================================================

Each level's configuration was split into the part that both releases share
(``signoff/parts/``) and the part that names one release's design and files.
Release 1.0's two configurations were run whole again after the split, on its
unchanged layout, and release 1.1's two after its ECO. Every run was alone on
the machine but for short own checks, the partition first at ``-j 8`` and the
top at ``-j 4``.

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - verdict
     - time
   * - ``bem_carrier``
     - release 1.0 (configurations of commit bf96148)
     - SIGNOFF PASS, 30 passed, record 19 of 19
     - 13 min
   * - ``darwen_bem``
     - release 1.0 (configurations of commit bf96148)
     - SIGNOFF PASS, 31 passed, record 21 of 21
     - 18 min
   * - ``bem_carrier_eco``
     - release 1.0's partition, patched RTL (commit 195e0f4)
     - SIGNOFF PASS, 30 passed
     - 16 min
   * - ``darwen_bem_eco``
     - the ECO of commit ddf681c
     - SIGNOFF PASS, 32 passed, faults 2 of 2
     - 21 min

The two release 1.1 runs were made with ``--record``, so their figures are now
in ``runs/signoff.csv``. The partition's run for release 1.1 reads the same
layout, views and netlist as release 1.0's and gives the same figures: setup
+0.526 ns, hold +0.050 ns, 7.84 mW, 0.020% drop.

Release 1.1 at the top
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup, functional mode, slow
     - +0.547 ns
     - +0.547 ns
   * - setup, shift mode, slow (raw reset port's 10 ns bound)
     - +0.027 ns
     - +0.014 ns
   * - hold, worst of all modes and corners
     - +0.058 ns
     - +0.058 ns
   * - power, typical
     - 50.56 mW
     - 50.61 mW
   * - static drop
     - 0.081%
     - 0.082%
   * - placed cells of the top
     - 28,493
     - 28,658
   * - coverage, lines and branches
     - 99.0% and 97.7%
     - 99.0% and 97.8%
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     -
     - 165, 0, 0 (goals 320, 40, 0)
   * - ``nets_rerouted``
     -
     - 363 (goal 500)

Two earlier whole runs of the ECO'd top, with the patched netlist's cones
copied whole, are not the record. The first failed the shift-mode reset path at
-0.018 ns and was stopped after its LVS. The second, on commit fcb8ed6, passed
every check but the goal on ``nets_rerouted`` (691 against 500) and ended
SIGNOFF OPEN with 31 passed. runs/eco-1.rst gives the causes and the changes to
the ECO script; the run above is on the final ECO.

The frozen check held ports, pins, pin order, outline, placement and the clock
tree (the four new sinks excepted). Equivalence proved the ECO's final netlist equal to the patched
RTL's own netlist, and the rtl check equal to the patched RTL.

Mutants and faults
------------------

Mutants were drawn on the patched RTL at both levels. Both runs meet the bars:
the partition catches 28 of 30 and 20 of 20 in control logic, the top 29 of 30
and 19 of 20.

.. list-table::
   :header-rows: 1

   * - survivor
     - reason it stays
   * - partition 24, ``|pair_stage`` inverted in lane 0's ``busy``
     - Only the lane's clock gate stays open; the assertion on the gate in
       ``bem_lane`` catches it in the bench, but the mutant runs read a netlist
       without the RTL's assertions.
   * - partition 25, lane 1's ``first`` never reset
     - ``first`` is read only after a start has written it (runs/mutants-1.rst).
   * - top 13, ``~rst_s_sync_n`` stuck at 0 in the combiner's gate enable
     - The combiner's own enable already holds its gate open through the whole
       reset, since its drain counter restarts at 15 with ``rst_s_n``; the bench
       with this change and the assertions on passed all 12 runs.
   * - top 104 (control), ``~fetch_done`` stuck at 1 in ``first_issue``
     - The extra plan read loads only hold registers that are not read
       (runs/mutants-1.rst).

Release 1.0's top survivor 7 (the scheduler's gate without its reset term) was
not drawn this time, since its expression moved into a named enable, and the
partition's control mutant 104 (the lanes' wake without its reset term) was set
aside by sign-off's rule. Each now stands as a fault that the bench must catch,
as does partition survivor 24 (the lane gate held open). Each configuration's faults
check passed: the partition's two faults
(``tests/cases/fault_lane_gate_held_open.patch``,
``fault_lane_wake_reset_term.patch``) and the top's two (the scheduler's gate
without its reset term, and the lane gate held open) each fail the bench on an
assertion.
