Darwen-BEM integration notes
============================

These notes are for the chip team that places ``darwen_bem`` in the baseband
ASIC. The function is in the *Darwen-BEM specification* and the ports and
registers in the *Darwen-BEM interface*.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
   * - top GDS with the four partitions and all 23 SRAMs merged in
     - ``make handoff``
   * - partition abstract (LEF) and timing model (Liberty, slow, typical and
       fast)
     - ``make handoff``
   * - top and partition netlists, SPEF of each corner, SDC of each mode
     - ``make handoff``
   * - usable macro list, written from the installed kit
     - ``make macros``

The figures behind each view, and whether it is signed off, are in the README.

Clocks and port timing
----------------------

``clk_sample`` enters on the east edge and ``clk_fabric`` on the north edge.
They are asynchronous, and the only crossings are the register bridge's
handshake and the two reset synchronizers.

The port budgets of the specification (DAC stream 3.5 ns, correction input
3.9 ns, network clock reference 3.1 ns, AHB-Lite 8 ns each way) count from the
mean clock arrival at the block's port registers. The chip's clock tree must
therefore deliver ``clk_sample`` to the DAC interface and to the hub receive
path with the block's insertion delay (2.11 to 2.37 ns from the ``clk_sample`` pin to
the sinks at the slow corner, flat timing of layout 3), or the budgets shrink by
the difference. The same holds for ``clk_fabric`` and the
AHB master.

Timing views and the cell library
---------------------------------

The layout, the partition's timing models and the sign-off were all timed with
the flow platform's copy of the standard-cell Liberty (revision 0.1.3). The
kit's own copy is a later revision (0.1.4) and is slower on the partition's
worst path: flat setup slack at the slow corner is +0.453 ns with the first and
+0.089 ns with the second. A chip timed with the later revision still meets the
sample clock, with that smaller margin.

Resets
------

Both resets are active low and may assert at any time. A reset of one domain
alone leaves the other running. ``rst_sample_n`` is synchronized inside the block
in each domain. ``rst_fabric_n`` also reaches the AHB slave's own flip-flops
directly, so that a transfer in the first cycle after the release is seen. The
chip's reset controller must therefore release ``rst_fabric_n`` on ``clk_fabric``,
as it does for the AHB master, and its release is timed against ``clk_fabric``. While the sample domain is in reset the DAC
outputs read zero, ``dac_valid`` is low, ``corr_ready`` is low and AHB accesses
end with ERROR. SRAM contents survive either reset, so the waveform library,
plan and terminal table need not be reloaded.

Test
----

Full scan with 20 chains: ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` serve
partition k, and bits 19:16 the top (16 to 18 on ``clk_sample``, 19 on
``clk_fabric``). In shift both clocks run at 40 ns with ``scan_en`` and
``test_mode`` high.

Power
-----

One supply pair, ``VDD`` and ``VSS``, on TopMetal2 straps across the die. The
static IR-drop limit of 3% per rail is shared equally between the top and the
partitions.

Layout
------

Every layer up to TopMetal2 is used inside the outline, so nothing can be
routed across it. TopMetal2 signal wires keep 5 um from the 8 um supply straps,
which the kit's wide-line spacing rule (TM2.bR) asks for. Chip wiring that
joins the straps at the outline must keep the same distance from the block's
TopMetal2 signal wires.

The GDS carries filler cells but no metal or front-end fill, and sign-off has
not checked the kit's density rules on it. Fill and the density check are left
to chip finishing. SRAM and partition contents were checked in their own runs
and stand as black boxes in the top's DRC and LVS.
