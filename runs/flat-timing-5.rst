Flat timing of release 1.2
==========================

``make flat-timing``, ``make flat-timing-shift`` and ``make flat-timing-kit-lib``
on the final netlists of commit bad79bb: the top with all four partition copies
linked flat, each level's extraction from its abstract stage scaled for the
corner, one corner a session.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (eco-1)
     - release 1.2
     - bar
   * - slow setup, platform cell library
     - +0.410 ns
     - +0.410 ns
     - at least +0.410
   * - slow setup, kit cell library
     - +0.069 ns
     - +0.069 ns
     - at least +0.069
   * - fast hold, platform cell library
     - +0.060 ns
     - +0.076 ns
     - at least +0.060
   * - fast hold, kit cell library
     - +0.046 ns
     - +0.054 ns
     - at least +0.046
   * - skew over every ``clk_sample`` sink, slow
     - 0.260 ns
     - 0.255 ns
     - at most 0.7
   * - insertion delay, slow
     - 2.158 to 2.417 ns
     - 2.294 to 2.549 ns
     - at most 5.1
   * - local skew at an SRAM, worst of 23
     - 0.066 ns
     - 0.061 ns (``u_carrier3``, lane 0, bank 0; see the correction below)
     - at most 0.2
   * - raw reset bounds, func / shift, slow
     -
     - +4.755 / +2.082 ns
     - at least +2.0

Both slow setup figures are the partition's own Farrow path (``mu_stage[51]`` to
``h1[17]``), which release 1.2 does not touch. The top's worst setup path is
+0.540 ns in the flow. Fast hold is bound by the AHB write data port into
``u_bridge.held_wdata[9]``. Typical-corner setup is +2.362 ns and hold +0.166
ns. Insertion delay grew by 0.13 ns, since the gated branches add the gate and
its own tree levels. In shift mode the setup slack at slow is +2.082 ns, the
raw reset bound through the bridge (runs/reset-tree-1.rst).

Correction
----------

This record first gave the worst local skew at an SRAM as 0.092 ns at
``u_plan_ram``. No run printed that figure. The slow-corner log of ``make
flat-timing`` on this layout prints 0.061 ns at
``u_carrier3/g_lane[0].u_lane.u_wave_fetch.g_bank[0].u_sram.u_macro`` as the
worst of the 23 SRAMs, with 0.056 ns at ``u_plan_ram``; the kit's cell library
gives 0.062 ns (``u_carrier1``, lane 0, bank 0). Every log of flat timing and of
the flow kept from release 1.2's runs was searched for 0.092, and none holds it,
so the figure was written in error, not taken from a run. The table above now
gives the logged figure. A clean build of commit 1f3161b (runs/rebuild-2.rst)
prints the same 0.061 ns.

.. code-block:: text

   clk_sample local skew at SRAMs +0.061 ns, u_carrier3/g_lane[0].u_lane.u_wave_fetch.g_bank[0].u_sram.u_macro
   u_plan_ram.u_macro   clock  2.370 ns,  32 output registers, local skew +0.056 ns
