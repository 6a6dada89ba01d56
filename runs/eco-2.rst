Release 1.3: SAT_SEEN as a metal-only change
=============================================

Release 1.3 adds ``STATUS.SAT_SEEN`` to release 1.2's final top database with 13
of its spare cells and new wires on Metal1 to Metal4 alone. The plan is in the
specification (section Metal-only change of release 1.3), its review in the
design review (section Release 1.3 review). The figures below come from
``make eco-layout``, ``eco-eq``, ``eco-paths``, ``mask-diff``, ``flat-timing``,
``reset-tree`` and ``handoff`` at ``THREADS=4`` or 8 on commit 8c86dfe, and from
sign-off's ``--only logic,timing,layout`` run on the same layout. The whole run
is in runs/signoff-10.rst.

How it was built
----------------

The nets the change reads were found by simulating the released netlist's logic
on 1,024 random register values and comparing every net with the wanted
function. Release 1.2's netlist has the saturation's four compares as nets
(above 32767 and below -32768, for I and Q, after the shift), the register write,
the offset decode and write data bit 17, so the whole change fits in 13 cells.

``eco/patch.tcl`` connects the spares by the table in ``eco/sat_seen.conn`` and
takes the wires off the 31 touched nets. ``eco/route_held.tcl`` then routes them
in a scratch session where every other net is special, its shapes turned into
special boxes. The router finds its ways into pins as it routes and takes
special metal as fixed, and the first try stopped with no way into four pins
(DRT-0073). Freeing the nets at those pins one by one only found the next pins
shut in, so the nets with wires within 1 um of a touched pin on Metal1, Via1 or
Metal2 stay ordinary nets, which the router may move to make way. 189 nets were
left free in this way and 12 of them moved; 27 more reach Metal5 and stay held.
The routes are written into the patched database by ``eco/load_routes.tcl``,
whose DEF must equal one spliced from the scratch DEF by ``eco/splice_def.py``.

Three versions were run before this one.

.. list-table::
   :header-rows: 1

   * - version
     - result
     - what changed next
   * - flag in the register block, every other net held
     - no way into 4 pins (DRT-0073)
     - nets at those pins freed
   * - the same, nets at shut-in pins freed
     - routed, but 4 of the nets it read (``_00823_``, ``held_wdata[17]``
       and two freed ones) had wires on Metal5 and Via4, which rerouting would
       have changed
     - nets without Metal5 wires chosen among those of the same function; the
       patch refuses a touched net above Metal4
   * - flag in the register block, nets at touched pins left free
     - routed; clamp path +0.431 ns at slow in the flow, against +0.540 ns
       elsewhere, since 580 um of wire followed the compare and the flag's leaf
       clocked it 0.3 ns ahead of the combiner's
     - flag moved into the combiner, on the DAC registers' leaf
   * - flag in the combiner (kept)
     - routed clean; flow setup +0.540 ns and hold +0.086 ns, as release 1.2
     -

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - goal or target
     - result
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
   * - nets routed again
     - at most 100
     - 43 (31 touched, 12 neighbours)
   * - top sign-off setup and hold, every mode and corner
     - release 1.2 less 0.157 ns (func) or 0.8 ns (shift)
     - within 0.005 ns of release 1.2 at each of 45 items; func slow setup
       +0.538, fast hold +0.0745 ns
   * - frozen: base layers, placement, ports, pins, pin order, outline, clock
       tree, the six upper layers
     - unchanged but the flag's clock sink
     - 14 of 14 passed
   * - equivalence with release 1.3's RTL (sign-off's rtl and equiv,
       ``make eco-eq``)
     - proved
     - proved; release 1.2's netlist is not equal to it (``eco-eq-bad``)
   * - LEF abstract
     - byte for byte release 1.0's
     - equal (``check-lef``: 293 pins, 584 shapes)
   * - spare cells
     - from the spares alone
     - 13 used, 275 left (``darwen_bem_spares_used.txt``,
       ``darwen_bem_spares.txt``)

The spares used and their nets, from the hand-off's
``darwen_bem_spares_used.txt``:

.. code-block:: text

   spare_u_combiner_2_buf_4      sg13g2_buf_4      A=sat_seen X=sat_seen_far
   spare_u_combiner_2_inv_2      sg13g2_inv_2      A=sat_next_n Y=sat_next
   spare_u_combiner_2_mux2_1     sg13g2_mux2_1     A0=sat_seen S=sat_clear X=sat_kept
   spare_u_combiner_2_nor2_1     sg13g2_nor2_1     A=sat_clamp B=sat_kept Y=sat_next_n
   spare_u_combiner_2_sdfrbp_1   sg13g2_sdfrbp_1   CLK=clknet_leaf_63_clk_sample D=sat_next Q=sat_seen
                                                   RESET_B=reset_sample_tree_0_23255 SCD=net196 SCE=net2451
   spare_u_combiner_6_mux2_1     sg13g2_mux2_1     A0=_15970_ S=_15967_ X=sat_clamp_q_n
   spare_u_combiner_6_nand2_1    sg13g2_nand2_1    A=sat_clamp_i_n B=sat_clamp_q_n Y=sat_clamp
   spare_u_combiner_6_nor2_1     sg13g2_nor2_1     A=_16099_ B=_16100_ Y=sat_clamp_i_n
   spare_u_regs_1_mux2_1         sg13g2_mux2_1     A0=sat_seen_far A1=_01307_ S=sat_read_n X=sat_rdata
   spare_u_regs_1_nand2_1        sg13g2_nand2_1    A=net6554 B=_00972_ Y=sat_read_n
   spare_u_regs_2_buf_4          sg13g2_buf_4      A=sat_clear_local X=sat_clear
   spare_u_regs_2_nand2_1        sg13g2_nand2_1    A=_00854_ B=_00972_ Y=sat_status_write_n
   spare_u_regs_2_nor2_1         sg13g2_nor2_1     A=sat_status_write_n B=_01471_ Y=sat_clear_local

The 43 nets whose wiring changed (``build/eco/darwen_bem/eco_changed.txt``):
the 14 new ``sat_*`` nets; the nets read (``_00854_``, ``_00972_``, ``_01307_``,
``_01471_``, ``_15967_``, ``_15970_``, ``_16099_``, ``_16100_``, ``net6554``); the
clock leaf ``clknet_leaf_63_clk_sample``, the reset leaf
``reset_sample_tree_0_23255``, the scan enable ``net2451`` and the chain's link
``net196``; the tie nets ``spare_u_combiner_2_low``, ``_2_high``,
``spare_u_combiner_6_low``, ``spare_u_regs_1_low`` and ``spare_u_regs_2_low``;
and 12 neighbours the router moved (``_00851_``, ``_16095_``, ``_16116_``,
``net1597``, ``net2477``, ``net2977``, ``net7774``,
``reset_sample_sync_inv0_tree_0_4348``, ``u_regs.carrier_freq[49]``,
``carrier_freq[62]``, ``carrier_step[24]`` and ``carrier_step[26]``).

Masks
-----

``make mask-diff`` XORs release 1.2's top, merged as the hand-off merges it,
with release 1.3's merged hand-off GDS, layer by layer over the whole chip (about
20 s). Its bad case, one Metal5 shape of the top moved by 0.48 um, fails on
Metal5.

.. code-block:: text

   8/0      Metal1.drawing               3.1656               0  allowed
   10/0     Metal2.drawing              93.5212               0  allowed
   19/0     Via1.drawing                 2.4712               0  allowed
   29/0     Via2.drawing                 7.2922               0  allowed
   30/0     Metal3.drawing             240.9747               0  allowed
   49/0     Via3.drawing                 2.4548               0  allowed
   50/0     Metal4.drawing             302.9930               0  allowed
   mask_diff: PASS, 7 layers changed, all within Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

Every other of the 40 layers in the files, Via4, Metal5, TopVia1, TopMetal1,
TopVia2, TopMetal2 and the base layers among them, has zero XOR area and no
label changed.

New paths
---------

``make eco-paths``, on the flow's extraction of the final layout (functional
constraints; the scan link is timed there with ``scan_en`` free, as the flow
times it). The bad case, release 1.2's layout, has none of these paths and fails.

.. list-table::
   :header-rows: 1

   * - path
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - clamp (pair registers) to the flag
     - +0.692
     - +1.504
     - +4.784
     - +0.550
   * - clearing write to the flag
     - +3.472
     - +2.798
     - +6.222
     - +1.017
   * - the flag kept through a cycle
     - +6.461
     - +0.857
     - +7.153
     - +0.313
   * - read-back, flag to ``access_rdata[17]``
     - +5.903
     - +1.179
     - +6.958
     - +0.418
   * - read select to ``access_rdata[17]``
     - +3.421
     - +3.284
     - +6.222
     - +1.162
   * - scan link into the flag
     - +6.765
     - +0.615
     - +7.283
     - +0.209
   * - scan link out of the flag
     - +6.808
     - +0.571
     - +7.294
     - +0.197

Flat timing and reset trees
---------------------------

.. list-table:: ``make flat-timing``, ``flat-timing-shift``, ``flat-timing-kit-lib``, ``reset-tree``
   :header-rows: 1

   * - figure
     - release 1.2 (rebuild-2)
     - release 1.3
     - bar
   * - slow setup, platform and kit cell libraries
     - +0.410, +0.069 ns
     - +0.410, +0.069 ns
     - at least +0.410, +0.069
   * - fast hold, platform and kit cell libraries
     - +0.076, +0.054 ns
     - +0.076, +0.054 ns
     - at least +0.060, +0.046
   * - skew, insertion at slow
     - 0.255 ns, 2.294 to 2.549 ns
     - 0.255 ns, 2.294 to 2.549 ns (22,417 sinks)
     - at most 0.7, 5.1
   * - local skew at an SRAM, slow
     - 0.061 ns
     - 0.061 ns
     - at most 0.2
   * - raw reset bounds, func and shift, slow
     - +4.755, +2.082 ns
     - +4.754, +2.082 ns
     - at least 2.0
   * - reset trees, fanout and largest delay
     - at most 8, 1.242 ns
     - at most 8, 1.242 ns
     - at most 8

Scan
----

The flag joins the chain on ``scan_in[17]``, which grows from 1,820 to 1,821
flip-flops. ``make scan-shift-darwen_bem`` shifts a pattern through all 20
chains of the final netlist with the partition's netlists inside and passes. The
chain tracer counts 31 spare flip-flops with a tied clock outside the chains.
The top's placement log still holds release 1.2's stitch summary, so the chain
lengths are checked against the netlist alone here.

Power
-----

``make verify`` by release 1.2's method (routed netlists and parasitics,
typical corner, the locked activity wrapper on the bench's idle and workload
runs, 5,000 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (rebuild-2)
     - release 1.3
     - bar
   * - top's own idle power
     - 6.263 mW
     - 6.271 mW
     - at most 7.0
   * - whole design, idle over full load
     - 9.7%
     - 9.7% (17.771 of 182.47 mW)
     - at most 10.0%
   * - whole design, full load
     - 182.47 mW
     - 182.47 mW
     - at most 184.3

The flag's clock pin on a free-running leaf adds 0.008 mW at idle.
