Surviving mutants, looked for at the ports
==========================================

Four mutants survived sign-off's mutant check at 05d168e and 88eee12, two at the
top and two in the partition, and the proof that would set them aside did not
finish. Each was taken through the whole top testbench, and through a random
stress bench of the partition, to find an input at which it shows at a port or
register. None was found, so no test was added and all four stay listed.

Method
------

Sign-off's mutant build (one netlist holding every mutant, chosen by
``+signoff_mutant=N``) was rebuilt with a copy of the top bench that prints
every top-level port, and in the partition build every partition's ports, on
each clock edge. All 11 bench runs were made from a start of zeros and of ones,
with no mutant and with each survivor, and the traces compared. A stress bench
of the partition drove random descriptors (lengths 0 to 3 among them, and late
starts), random waveform traffic and 60 resets a run, some 0.2 ns long, over 16
seeds. Counters inside the copies showed that each mutant does act.

.. list-table::
   :header-rows: 1

   * - mutant
     - acts inside
     - runs with equal port traces
     - reason it cannot show
   * - top 7, ``~rst_s_n`` lost from the scheduler's clock gate enable
       (darwen_bem.sv:82)
     - 3,617 scheduler clock edges fall to 3,571 in ``reset_sample``
     - 22 of 22
     - The scheduler's own enable already holds the gate open while its
       synchronously asserted reset is low, so only the two edges before that
       reset arrives are lost, and they touch registers that its reset then
       overwrites or that ``desc_valid`` masks.
   * - top 104, ``~fetch_done`` stuck at 1 in ``first_issue``
       (bem_scheduler.sv:130)
     - plan reads rise from 49 to 79 in ``reset_sample``
     - 22 of 22
     - The extra read after the walk only loads hold registers that are read
       when a second word is pushed, the next cut-off clears it, and AHB
       accesses take the plan port first.
   * - partition 24, ``|pair_stage`` inverted in lane 0's ``busy``
       (bem_wave_fetch.sv:245)
     - lane 0 clock edges rise from 3,866 to 37,603 in ``reset_sample``
     - 22 of 22; stress 16 of 16
     - It only keeps the lane's clock gate open while the lane is idle, which
       costs power, and ``lane_active`` and ``STATUS`` do not come from the gate.
   * - partition 25, lane 1's ``first`` never reset (bem_wave_fetch.sv:54)
     - ``first`` falls later than on the RTL in 6 of 8 stress seeds
     - 22 of 22; stress 16 of 16
     - ``first`` is read only while ``remaining`` is not zero, and ``remaining``
       is reset and leaves zero only at a start, which writes ``first``.

Runs
----

``signoff run signoff/darwen_bem.toml --only mutants -j 4`` (311 s) and the same
for ``bem_carrier`` (120 s), each with its own ``--out``, on the RTL of
99d776c, repeated the draw: top 29 of 30 and control 19 of 20, partition 28 of
30 and control 20 of 20, with the same survivors.

The partition's bench is the top bench, through ``u_carrier0``. Counted with that
bench alone, which is what binds at a release, the partition catches 27 of 30
against a bar of 26: mutants 3, 92 and 94 are caught only by the partition
bench (``tests/carrier_tb.sv``), since the top never sends a waveform request
inside the three-cycle write buffer window and never reads a lane number of two
or more.

The partition's whole run signoff-carrier-7 drew the same sample with one change
in the control draw: mutant 104 there, ``rst_n`` stuck at 0 in ``~rst_n`` in the
logic of lane 0's ``wake`` (bem_carrier.sv:167), was set aside in the run above
but survived this time, since the analysis that sets a mutant aside did not
finish. It only drops the term that keeps the lane's clock gate open during a
reset, like top mutant 7, but it was not traced at the ports, so it stays listed
as a survivor. The control figure is 19 of 20 (85% with the top bench alone,
against a bar of 70%).

The two top survivors point at redundant reset terms in the frozen RTL: the
``~rst_s_n`` terms on ``u_gate_scheduler`` and ``u_gate_terminal`` repeat what each
unit's gate enable already does. The RTL stays as frozen.
