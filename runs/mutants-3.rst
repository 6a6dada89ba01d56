Surviving control mutants of the one-lane top
=============================================

The whole sign-off of ``darwen_bem_one_lane`` caught 30 of 30 mutants and 17 of
20 control mutants, so the mutant check passed. The control survivors were 91,
102 and 105. We looked for an input at which each of them shows at a top port.
Mutant 91 does show, once a short burst waits in head slot 1 while the next
descriptor is read, and ``plan256`` now has such a case at one lane. Mutants 102
and 105 cannot show, and they stay listed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - acts inside
     - runs with equal port traces
     - reason
   * - control 91, ``capture && tag_data_word`` stuck at 1 as the load
       condition of ``slot_rate`` in slot 1 of ``u_carrier2``'s queue
       (bem_desc_queue.sv:220)
     - ``slot_rate[1]`` changes 364 times over the 24 runs, against 36 on the
       RTL, but the NCO's held rate never differs
     - 24 of 24
     - Shown by a new case in ``plan256`` (see below).
   * - control 102, ``~fetch_done`` stuck at 1 in ``first_issue``
       (bem_scheduler.sv:130), known from release 1.4
     - not counted
     - 24 of 24
     - As top mutant 104 in the first record of surviving mutants. The extra
       plan read after the walk only loads hold registers that nothing reads
       before the next cut-off clears them.
   * - control 105, ``~rst_sram_n`` stuck at 0 in lane 0's ``wake`` of
       ``u_carrier2`` (bem_carrier.sv:172)
     - never
     - 24 of 24
     - The mutant drops the term, and ``~rst_n`` in the same ``wake`` covers
       every cycle in which ``rst_sram_n`` is low (see below).

Mutant 91
---------

Each lane of the queue has two head slots, which take its descriptors in turn.
The mutant makes slot 1's rate load on every edge of the queue's clock, so it
holds the rate field (bits 59 to 44) of the last word the macro returned. The
macro's output only changes on a read. Once slot 1's second word is captured,
the next read is the descriptor after it, into slot 0, and slot 0 is free only
after its own burst has started. Slot 1's rate is wrong at its start only when
three descriptors of the lane overlap like this:

- burst A in slot 0 starts, and frees slot 0
- burst C, two behind A, is sent (64 cycles before its start, ``ASSIGN_LEAD``)
  and read into slot 0
- burst B in slot 1 starts after that read

With one lane, B must end before C starts, so B is shorter than about 55
samples. No existing run has such a chain on carrier 2. ``plan256`` was built
for two lanes, where the other lane's reads pass through the shared macro, and
at one lane every long burst on carrier 2 is the last one queued when it
starts. The traces agree. With the mutant, ``slot_rate[1]`` takes other words
in 20 of 24 runs, but slot 1 is reloaded with its own second word before each
of its starts, so the NCO's held rate matches the RTL in every run.

The rate must also differ enough to move the sine table index within the
burst. The frequency grows by the rate every cycle and the index is bits 23 to
16 of the phase, so a rate error of Δ moves the index by about
Δ·n²/2²⁵ after n samples. With Δ = 60,000 that is one step after 24 samples.

Test added
----------

``plan256`` gets three more bursts on carrier 2 at one lane, in entries 10 to
12, which are invalid at two lanes. Six bursts reach carrier 2's lane before
them, so they take slots 0, 1 and 0.

.. list-table::
   :header-rows: 1

   * - entry
     - offset
     - length
     - terminal, Doppler rate
     - slot
   * - 10
     - 1800
     - 200
     - 51, 25,000
     - 0
   * - 11
     - 2003
     - 40
     - 52, -30,000
     - 1
   * - 12
     - 2046
     - 100
     - 53, 30,000
     - 0

Entry 12 is sent 21 cycles before entry 11 starts, and a bench check fails the
run if that lead falls below 16 cycles. The walk waits for each entry's own
time, so the 242 invalid entries after entry 12 are walked later than before.
Entry 255 is therefore moved from offset 2600 to 3700 at one lane. At two lanes
the run is unchanged, and its log matches the earlier one line for line apart
from the bench's line number at ``$finish``. The one-lane figures change as
follows:

.. list-table::
   :header-rows: 1

   * - ``plan256``, one lane
     - before
     - after
   * - cycles compared
     - 30,357
     - 36,706
   * - bursts played, latency measured
     - 7
     - 10
   * - collisions, late
     - 4, 0
     - 4, 0

With the mutant the run fails at cycle 34,534, 14 samples into entry 11, with
``dac expected -245/621 observed -260/614`` and 25 mismatches in all. The held
rate of ``u_carrier2``'s NCO changes 8 times instead of 9, because entry 11
takes entry 12's rate.

.. list-table::
   :header-rows: 1

   * - ``+test=plan256``, one lane
     - RTL
     - mutant 91
   * - mutant build, start of zeros and of ones
     - ``BENCH PASS`` (2 of 2)
     - ``BENCH FAIL``, 25 mismatches (2 of 2)
   * - RTL bench, one lane and two lanes
     - ``BENCH PASS``
     - not applicable

Mutant 105
----------

``wake`` is ``waiting | wave_pending | ~rst_sram_n | ~rst_n``, and the mutant
removes ``~rst_sram_n``. Both resets come from the same port. ``rst_n`` is
asserted at once and released two edges after the port, and ``rst_sram_n`` is
the port's level two edges late in both directions. So ``rst_sram_n`` is low
only when the port was low at the edge before the last one, and then ``rst_n``
is low too. In test mode both are the port itself. The term is redundant, and
the mutant changes no cycle of the gate. The traces show this directly.
``rst_sram_n`` was never low with ``rst_n`` high in any of the 24 runs, the
lane gate's enable changed at the same times as on the RTL in all 24 runs
(19,376 changes in all), and the gated clock's edge count matched the RTL in
every run (3,934 of 37,760 in ``reset_sample``).

This is not the same change as controls 97 and 107 of the partition, which
hold ``wake`` at 1 and keep the gate open. Mutant 105 leaves the gate exactly
as it is, so neither the power figure nor the lane's assertions can show it.

Runs
----

The mutant build of the whole run (``mutated.v`` and the mutant select,
unchanged) was compiled again with a bound module. It writes every top port on
both edges of both clocks, and for ``u_carrier2`` it records ``slot_rate[1]``,
the NCO's held rate, the lane gate's enable and the two resets, and counts the
gated clock edges. All 12 runs were made from a start of zeros and of ones,
with no mutant and with each of 91, 102 and 105, 96 runs in all, and every one
ended in ``BENCH PASS``. The port traces of each survivor matched the runs
without a mutant in 24 of 24 runs.

The changed bench was then built into the same mutant build and ``plan256`` run
as above. ``signoff run ... --only design,bench`` passed for both tops on the
changed bench (16 of 16 items each). The one-lane runs take 5.9 s together.

Figures
-------

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - after this work
   * - mutants
     - 30 of 30 (100%, at least 85%)
     - unchanged
   * - control mutants
     - 17 of 20 (85%, at least 70%)
     - 18 of 20 (90%), survivors 102 and 105

The mutant checks were then run again on commit db5e8a3 with ``--only mutants``
and ``-j 4``, each with its own ``--out``. The top caught 30 of 30 and 18 of 20
(survivors 102 and 105), as expected. The partition's configuration uses the
same bench, and its check gave 28 of 30 (survivors 20 and 30, as before) and
19 of 20 control mutants, up from 18. Its control draw now sets 97 and 107
aside, as mutants that only keep a clock gate open, and shows survivor 112
(``capture && tag_data_word`` stuck at 1 in ``u_desc_queue.slot_state``,
bem_desc_queue.sv:243), which was not traced.

Not checked
-----------

Mutant 102 was only traced at the ports, as in release 1.4. The reasoning for
105 rests on the reset synchronizers' RTL and the traces, not on a proof.
Survivor 112 of the partition's new draw was not traced. These runs came after
the clean clone's release run, which has the bench of commit 5cafbf7.

One disagreement between the model and the design was seen while the case was
built, and was not followed up. With entries 10 to 12 waiting for their times
and entry 255 left at offset 2600, the model drops entry 255 as late while the
design neither plays it nor has counted it by the time ``LATE_COUNT`` is read.
At offset 3100 the model plays it and the design counts it late. So the design
walks the 242 invalid entries after a waiting entry more slowly than the model
does (four cycles per entry). At 3700 both play it. The original ``plan256``
never has a valid entry waiting in the walk before the invalid ones, so it does
not reach this case.
