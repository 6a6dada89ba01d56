Whole sign-off of release 1.4 in the working copy
=================================================

Both levels' whole sign-off ran on the layouts of runs/closure-1.rst (layout 4),
built from commit ea7789a's scripts, with ``--record``: the partition at
``-j 8`` in 18 minutes, then the top at ``-j 4`` in 32 minutes, reading the
partition's report. The lock was in place.

.. code-block:: text

   SIGNOFF PASS bem_carrier: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS darwen_bem: 32 passed; not applicable: rebuilt, record

Record is not applicable in a run that writes the record; the figures below
went into runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, release 1.3
     - partition, release 1.4
     - top, release 1.3
     - top, release 1.4
   * - period
     - 7.843 ns
     - 7.142 ns
     - 7.843 ns
     - 7.142 ns
   * - setup, hold (worst mode and corner)
     - +0.526, +0.0496 ns
     - +0.063, +0.032 ns
     - +0.538, +0.0745 ns
     - +0.081, +0.073 ns
   * - power (``power_mw``), goal
     - 7.84 mW
     - 8.56 mW, at most 9.1
     - 43.86 mW
     - 47.39 mW, at most 49.2
   * - sequential, combinational, clock power
     - 4.84, 0.97, 2.01 mW
     - 5.30, 1.07, 2.17 mW
     - 7.46, 0.59, 4.37 mW
     - 8.09, 0.63, 4.36 mW
   * - synthesized cells, placed cells, cell area
     - 33,284, 37,650, 580,252 um2
     - 33,117, 37,681, 581,216 um2
     - 23,058, 29,497, 579,191 um2
     - 23,248, 29,359, 575,938 um2
   * - lines and branches covered
     - 99.10%, 99.19%
     - 99.10%, 99.19%
     - 99.02%, 97.57%
     - 99.02%, 97.57%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - IR drop
     - 0.021%
     - 0.030%
     - 0.087%
     - 0.074%
   * - faults that fail their check
     - 2 of 2
     - 2 of 2
     - 17 of 17
     - 17 of 17

The survivors are release 1.3's, since the RTL is unchanged: 24 and 25 in the
partition (the wave fetch's busy term and a flag that is never reset, neither
seen at a port) and control mutant 104 (the mixer's reset in the lane's wake
term), and control mutant 102 at the top, which the release tests catch.

The worst setup path of each level is a 512x32 read, with the register one
``sg13g2_buf_8`` after the macro (slow corner, functional mode):

.. code-block:: text

   bem_carrier: g_lane[0].u_lane.u_wave_fetch.g_bank[0].u_sram.u_macro to bank_word[17]
     1.2272 ^ ...g_bank[0].u_sram.u_macro/A_CLK
     7.9895 ^ ...g_bank[0].u_sram.u_macro/A_DOUT[17]       6.7623 read
     8.3877 ^ ..._skew26173/X (sg13g2_buf_8)                0.1402
     8.3894 ^ ...bank_word[17]$_DFF_P_/CLK (sg13g2_sdfbbp_1)
    -0.2350 clock uncertainty, +0.1164 reconvergence pessimism, -0.2182 setup
     0.0627 slack (MET)

   darwen_bem: u_plan_ram.u_macro to u_scheduler.plan_data_q[9]
     1.9672 ^ u_plan_ram.u_macro/A_CLK
     8.7136 ^ u_plan_ram.u_macro/A_DOUT[9]                  6.7464 read
     9.0537 ^ u_plan_ram_u_macro_skew17750/X (sg13g2_buf_8) 0.1360
     9.0581 ^ u_scheduler.plan_data_q[9]$_DFF_P_/CLK (sg13g2_sdfbbp_1)
    -0.2350 clock uncertainty, +0.1869 reconvergence pessimism, -0.2152 setup
     0.0809 slack (MET)

What the speed grade costs, by the cells it adds or changes:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - area
     - power
   * - ``sg13g2_sdfbbp_1`` in place of ``sg13g2_sdfrbpq_1`` at the read ports
     - 544 (128 in each partition, 32 at the top)
     - none (same footprint)
     - inside the sequential power, which rose 9.4% and 8.5% against 9.8% for
       the clock
   * - skew buffers ``sg13g2_buf_8``
     - 68 (16 in each partition, 4 at the top)
     - 1,604 um2
     - inside the clock power, which rose 7.8% in the partition and fell 0.1%
       at the top
   * - logic built for the synthesis margin
     - 167 fewer cells in the partition, 190 more at the top than release
       1.3's RTL synthesized at 7.843 ns
     - +735 and +1,348 um2 at synthesis
     - inside the combinational power, +10.2% and +7.5%

Each level's power rose by about the clock's 9.8% (partition 9.1%, top 8.0%),
so nothing costs power per cycle beyond the faster clock. The whole design's
cell area is 0.2% above release 1.3's in the partition and 0.6% below it at the
top.
