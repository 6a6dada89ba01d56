Surviving mutants of the one-lane partition
===========================================

The whole sign-off of ``bem_carrier_one_lane`` caught 28 of 30 mutants (at
least 85% needed) and 18 of 20 control mutants (at least 70%), so the mutant
check passed. The survivors were mutants 20 and 30 and control mutants 97 and
107. We looked for an input at which each of them shows at a port. None was
found. Mutant 30 cannot act at all, and the other three only change when the
lane's clock gate is open. No test was added, and the four stay listed.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - acts inside
     - runs with equal port traces
     - reason it cannot show
   * - 20, ``|pair_stage`` inverted in lane 0's ``busy``
       (bem_wave_fetch.sv:245), known from release 1.4
     - lane 0's gated clock has 37,760 of 37,760 edges in ``reset_sample``,
       against 4,296 on the RTL
     - 30 of 30
     - The inverted term keeps ``busy`` high while no pair read is in flight,
       so the lane's gate stays open while the lane is idle. The extra edges
       only cost power (see below).
   * - 30, bit 9 of the constant in ``value < -19'sd131072`` inverted
       (bem_farrow.sv:15), in ``a2`` of the Q component
     - never
     - 30 of 30
     - The mutant moves the lower saturation bound of ``a2`` to -130,560, so
       it can only change an ``a2`` sum between -131,071 and -130,561. The sum
       never goes below -98,298 (see below), so there is no input at which it
       acts.
   * - control 97, ``rst_n`` stuck at 0 in ``~rst_n`` of lane 0's ``wake``
       (bem_carrier.sv:172)
     - as mutant 20
     - 30 of 30
     - ``wake`` is held at 1, so the lane's gate never closes. The extra edges
       only cost power.
   * - control 107, ``~rst_n`` stuck at 1 in the same ``wake``
       (bem_carrier.sv:172)
     - as mutant 20
     - 30 of 30
     - Same change as control 97.

The range of a2
---------------

``a2`` is the saturated sum of ``h3 = (d3 * mu) >>> 10`` and
``3*d2 = 3 * (v0 - 2*v1 + v2)``. ``v0`` to ``v3`` are the 14-bit window samples
and ``mu`` is between 0 and 1023. As a function of the window the sum is close
to ``m*v3 + (3 - m)*v0 + (3*m - 6)*v1 + (3 - 3*m)*v2``, where
``m = mu / 1024``. The sign of each coefficient does not change for ``m``
between 0 and 1, so the lowest sum is at ``v0 = v2 = v3 = -8192`` and
``v1 = 8191``. That sum is ``49149*m - 98298``, lowest at ``mu = 0`` with
-98,298. The highest sum is +98,298, at the opposite samples. This means
neither saturation bound of ``a2`` can be reached (131,071 and -131,072), and a
mutant of either bound's constant that stays beyond ±98,298 can never act. The
RTL's own comment already gives the 98,298 limit of ``3*d2``.

We checked this with a bounded proof on ``bem_farrow`` alone, using
SymbiYosys and Yices. Window and ``mu`` were free inputs in every cycle, and
the assertions were checked from the third cycle on, after which the sums
depend only on the inputs. The Farrow has no feedback, so a depth of six cycles
covers every window. The results were as follows:

.. list-table::
   :header-rows: 1

   * - property, both components
     - result
   * - ``sum2 >= -130560``
     - holds
   * - ``-98298 <= sum2 <= 98298``
     - holds
   * - ``sum2 == -98298`` and ``sum2 == 98298`` reached (cover)
     - both reached in cycle 3
   * - ``sum2 >= -98297`` (bad bound, must fail)
     - fails in cycle 3

The port trace runs agree with the proof. With mutant 30 the lane's gate
counts and every port trace match the RTL.

The lane clock gate
-------------------

Mutants 20, 97 and 107 each keep lane 0's gate open in cycles where the RTL
closes it. Those are cycles with no wake, no burst, no host request and no
valid sample in the lane. The lane's registers either hold through their own
enables in those cycles or carry data that ``valid_stage`` marks as empty, and
the mixer's output stage gives zero without a valid sample. The NCO's phase and
frequency keep running, but ``restart`` loads both at the first sample of the
next burst, before they are used. So ``sum_i``, ``sum_q``, ``lane_active`` and
``wave_done`` stay the same, and ``wave_rdata`` stays the same because host
reads keep the gate open in both designs.

The lane's assertions (bem_lane.sv, lines 65 to 72) only catch mutant 20.
Mutant 20 breaks the gate-closing assertion, which the fault patch
``fault_lane_gate_held_open.patch`` shows. The reset-term fault patch
``fault_lane_wake_reset_term.patch`` drops the ``~rst_n`` term, so ``wake`` is
low during a reset, and that is what the assertion ``!rst_n |-> wake`` catches.
Controls 97 and 107 fail the other way. With ``wake`` held at 1,
``!rst_n |-> wake`` holds in every cycle. The gate-closing assertion never
applies because ``wake`` is part of its condition. A copy of the RTL with
``wake`` tied to 1 was built with assertions enabled. It passed the 12 top runs
and the 3 partition runs from zeros and from ones with no assertion failing.
The same build with the term dropped instead failed ``bem_lane.sv:65`` in
``reset_sample`` and ``dac_controls``, as the fault check does. So the
assertions do not cover these two controls, and only the power figure would
show them.

Runs
----

The mutant build of the whole run (``mutated.v`` and the mutant select,
unchanged) was compiled again for both benches with a bound module. That module
writes each partition instance's ports on both clock edges and counts the
edges of each clock gate. In the top bench all four carriers hold the mutant.
Every run was made from a start of zeros and of ones, with no mutant and with
each of the four survivors. That was 150 runs over the 12 top runs and the 3
partition runs, and all ended in ``BENCH PASS``. For each survivor, 102 port
traces (4 instances in 24 top runs, 1 in 6 partition runs) matched the runs
without a mutant.

.. list-table::
   :header-rows: 1

   * - lane 0 gated clock edges
     - RTL and mutant 30
     - mutants 20, 97, 107
   * - ``reset_sample``, ``u_carrier0``
     - 4,296 of 37,760
     - 37,760 of 37,760
   * - ``traffic``, seed 1, partition bench
     - 10,529 of 11,672
     - 11,672 of 11,672
   * - all 30 runs, ``u_carrier0`` and the partition bench
     - 174,120
     - 788,454

Figures
-------

No run was added, so ``plusargs`` of the partition bench stays as it is and
the figures are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - whole run
     - after this work
   * - mutants
     - 28 of 30 (93.3%, at least 85%)
     - unchanged, no run added
   * - control mutants
     - 18 of 20 (90%, at least 70%)
     - unchanged, no run added

Not checked
-----------

The mutant check itself was not rerun with ``--only mutants``, because there
was no new bench run to add. The bounded proof covers only ``bem_farrow``. It
relies on the window being 14-bit samples, which the port widths guarantee.
The gate-held reasoning for mutants 20, 97 and 107 rests on the traces of the
existing runs and on reading the lane's RTL, not on a proof. No check was
written for controls 97 and 107, because that would need a new assertion in
the RTL.
