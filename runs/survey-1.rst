Survey of release 1.3 at 140 MHz
================================

Release 1.3's RTL and layout scripts were synthesized and placed at both levels
with ``clk_sample`` at 7.142 ns, from commit 0353581 (the new limits and
constraints, the flow as release 1.3 left it). Synthesis read the functional
constraints alone. Scan, the clock gates, the 5% derates and the 0.235 ns setup
uncertainty were in. The top read release 1.3's partition views. Each placed
database was timed at the slow corner by ``scripts/path_survey.tcl``, with
placement parasitics and ideal clocks, once with the platform's cell library and
once with the kit's later revision.

Synthesis met 7.14 ns by its own estimate at both levels, with 0.01 ns to spare,
and named an SRAM read as the latest path each time. Placement utilization was
60.0% in the partition and 62.1% in the top's free area.

.. list-table:: Worst setup slack by path class (ns, slow corner, placed)
   :header-rows: 1

   * - level
     - class
     - platform library
     - kit library
     - worst path
   * - partition
     - bank read
     - -0.158
     - -0.159
     - bank SRAM ``A_DOUT`` to ``bank_word``
   * - partition
     - descriptor queue
     - +0.091
     - +0.061
     - queue SRAM ``A_DOUT`` to ``g_head[1].slot_gain``
   * - partition
     - Farrow multiplies
     - +0.298
     - -0.049
     - ``mu_stage`` to ``h1`` (``h2`` with the kit library)
   * - partition
     - mixer
     - +0.374
     - +0.035
     - ``sine_minus_cosine`` or ``cosine_held`` to ``k1``, ``k2``
   * - partition
     - gain
     - +0.393
     - +0.125
     - ``gain_final`` to ``scaled_q``
   * - partition
     - Farrow coefficients
     - +0.654
     - +0.373
     - ``centre1`` to ``d2_times3``
   * - partition
     - NCO
     - +0.685
     - +0.427
     - ``rate_running`` to ``frequency``
   * - partition
     - Farrow sums, output
     - +1.185, +1.154
     - +0.955, +0.902
     -
   * - partition
     - lane sums, bank mux
     - +2.079, +4.330
     - +1.925, +4.307
     -
   * - top
     - plan RAM read
     - -0.149
     - -0.150
     - plan SRAM ``A_DOUT`` to ``u_scheduler.plan_data_q``
   * - top
     - scheduler
     - +0.399
     - +0.149
     - ``a1_lag`` to ``a2_start`` (``meta`` to ``x_payload``)
   * - top
     - time base, terminal table
     - +0.397, +0.409
     - +0.180, +0.178
     - ``sf_count`` to ``u_terminal.ram_din0``
   * - top
     - combiner, register block, bridge
     - +1.096, +1.182, +1.201
     - +0.833, +0.953, +1.097
     -

.. list-table:: Endpoints
   :header-rows: 1

   * - level
     - below 0, platform
     - below +0.3, platform
     - below 0, kit
     - below +0.3, kit
   * - partition
     - 128
     - 189
     - 131
     - 248
   * - top
     - 32
     - 32
     - 32
     - 65

Every endpoint below zero with the platform library is an SRAM read of a
512x32 macro: the 128 output registers of the partition's eight banks and the
32 of the top's plan RAM. The macro's clock-to-output at the slow corner is
6.38 to 6.55 ns in its Liberty, 6.73 ns with the 5% derate at the load of one
register, and the period leaves 7.142 - 0.235 - 0.336 = 6.571 ns with a scan
flip-flop's setup time. No logic is in front of these registers, so no RTL
change can shorten the path. Release 1.3's own layout, timed at 7.142 ns with
its extracted parasitics, also failed on the Farrow multiplies (-0.291 ns),
the mixer (-0.265 ns) and the descriptor queue into the lane (-0.169 ns). The
new synthesis closed those by building for the shorter period, but left only
0.03 to 0.05 ns below zero with the kit's later library.

.. image:: images/survey-1-bem_carrier.png
   :width: 300
   :alt: placed partition, banks along the north and south edges, queue on the west

.. image:: images/survey-1-darwen_bem.png
   :width: 300
   :alt: placed top, four partitions around the spine with the plan RAM at its north end

The placed pictures show release 1.3's floorplans unchanged. The partition's
banks sit along its north and south edges with their pins facing the logic, and
the plan RAM sits at the north end of the spine.

Not run in the survey: clock tree, routing and the fast corner.
