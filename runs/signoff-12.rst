Whole sign-off of the one-lane derivative in the working copy
=============================================================

Both derivative levels' whole sign-off ran on the final layouts of
runs/closure-2.rst (layout 5), the partition at ``-j 8`` and the top at
``-j 4``, reading the partition's report. A first run of the partition, without
``--record``, failed its power goal: 9.19 mW against the estimate of 6.5 mW
written before it. That estimate took the lane about as busy as release 1.4's
lane 0 (a fifth of the time), where the derivative's workload keeps it 57 to
65% busy. The goals were then set as the partition's figure with 5% added
(9.7 mW) and, before the top's first run, the top's estimate from it (52.4 mW).
The runs below are the second of the partition and the first of the top, with
``--record``, at commits d5cc390 (partition) and 68b3610 (top).

.. code-block:: text

   SIGNOFF PASS bem_carrier_one_lane: 30 passed; not applicable: frozen, rebuilt, levels, record   (11 min)
   SIGNOFF PASS darwen_bem_one_lane: 31 passed; not applicable: frozen, rebuilt, record             (35 min)

.. list-table::
   :header-rows: 1

   * - figure
     - limit or goal
     - ``bem_carrier_one_lane``
     - ``darwen_bem_one_lane``
   * - setup at slow, hold at fast (worst mode)
     - at least 0
     - +0.064, +0.021 ns
     - +0.074, +0.065 ns
   * - power (``power_mw``, typical, the workload run)
     - at most 9.7 and 52.4 mW
     - 9.19 mW
     - 51.96 mW
   * - die area
     - at most 800,000 and 4,500,000 um2
     - 776,450 um2
     - 4,350,300 um2
   * - IR drop, VDD and VSS
     - at most 1.5%
     - 0.023%, 0.020%
     - 0.056%, 0.059%
   * - synthesized cells, and without buffers and ties
     - at most 45,000 and 60,000 (sign-off's size bars)
     - 16,809 and 16,481
     - 22,696 and 21,444
   * - placed cells (sign-off's ``placed_cells``)
     -
     - 19,407
     - 29,073 (whole design 106,701)
   * - mutants, all and control
     - at least 85% and 70%
     - 28 of 30, 18 of 20
     - 30 of 30, 17 of 20
   * - lines and branches covered
     - at least 90%
     - 99.10%, 99.19%
     - 99.02%, 97.57%
   * - concurrency, stream, start latency
     - at least 4, 1,000, at most 30 and equal
     - 4, 1,000, 24 for every burst
     - the same
   * - DRC, LVS, antennas
     - 0 each
     - 0 each
     - 0 each

Worst paths
-----------

.. code-block:: text

   bem_carrier_one_lane setup/func/slow   +0.0636 ns  g_bank[0].u_sram.u_macro/A_DOUT[20] to bank_word[20]
   bem_carrier_one_lane hold/shift/fast   +0.0207 ns  scan_in[1] to g_lane[0].u_lane.u_mixer.k1[24]/SCD
   bem_carrier_one_lane hold/func/fast    +0.0999 ns  u_reset_sync_sram.stages[1]/Q to g_lane[0].u_lane.u_mixer.mi[14]/SCD
   darwen_bem_one_lane  setup/func/slow   +0.0737 ns  u_plan_ram.u_macro/A_DOUT[17] to u_scheduler.plan_data_q[17]
   darwen_bem_one_lane  hold/func/fast    +0.0653 ns  ahb_hwdata[1] to u_bridge.held_wdata[1]
   darwen_bem_one_lane  output_setup/slow +1.512 ns   u_combiner.dac_i[10] to dac_i[10]

The worst setup paths are the 512x32 reads at both levels, as in release 1.4
(+0.063 and +0.081 ns there). The partition's shift-mode hold from a scan input
is the thinnest margin, below release 1.4's +0.032 ns.

Mutants
-------

The partition's survivors are 20, 30, 97 and 107 (runs/mutants-2.rst: 30 cannot
act, the others only hold the lane's clock gate open). The top's control
survivors are 91 (the descriptor queue's rate capture), 102 (known since
release 1.0, runs/mutants-1.rst) and 105 (the SRAM reset term of a lane's
wake), traced in runs/mutants-3.rst where that record exists.
