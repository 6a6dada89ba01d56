Darwen-BEM integration notes
============================

``darwen_bem`` is a hard block of 2,611.68 x 2,672.46 um (6.98 mm2) for the
baseband ASIC. It holds four copies of the carrier partition ``bem_carrier`` and
23 SRAMs, and routes on every layer up to TopMetal2. These notes are for the chip
team that places it. The function is in the *Darwen-BEM specification* and the
ports and registers in the *Darwen-BEM interface*. Figures name the run that gave
them, and the README says which runs are signed off. The block runs
``clk_sample`` at 140 MHz from release 1.4 on.

Release 1.6
-----------

Release 1.6 mends two faults in the top's RTL, which both products share, and
changes nothing else a host or the chip sees. The walk now keeps four cycles
an entry, so a plan within the burst-rate limit no longer loses bursts as late.
A correction is judged by its own tag, so two corrections taken before a
cut-off add whatever the cycle in which the second one's write comes round
(*Darwen-BEM specification*, sections Walk and cut-off and Corrections). Ports,
registers, latencies (start 24 cycles, fetch 3) and the period are unchanged. A
lockstep simulation of release 1.3's RTL with the two mends applied matches
every output in every cycle of every bench run (``make lockstep``); without
the mends, the runs that hold the two new tests differ on the DAC stream.

Both tops, ``darwen_bem`` and ``darwen_bem_one_lane``, are laid out again with
their own scripts. Outlines, pins and pin order stay as they were, and the
partitions are not laid out again: their final layouts have release 1.5's
digests, so their views are unchanged. Every view of the two tops is new. The
mean sample-clock arrival at the top's registers moves with the new trees:

.. list-table:: Mean ``clk_sample`` arrival at the top's registers, ns
   :header-rows: 1

   * - top
     - slow
     - typical
     - fast
   * - ``darwen_bem``, release 1.6 (release 1.4)
     - 1.997 (2.267)
     - 1.264 (1.415)
     - 0.848 (0.929)
   * - ``darwen_bem_one_lane``, release 1.6 (release 1.5)
     - 2.019 (2.074)
     - 1.284 (1.312)
     - 0.867 (0.879)

The chip must balance the block's clock input to the new figures, which the
hand-off gives in ``darwen_bem_CORNER_arrival.txt``. The port budgets are met on
each top's own slow model (``make handoff``, ``make handoff PRODUCT=one_lane``).

One-lane derivative (release 1.5)
---------------------------------

Release 1.5 adds a second product beside release 1.4: ``darwen_bem_one_lane``,
the same function with one lane in each carrier, on a smaller outline. It plays
up to four bursts at once, one on each carrier, and holds 15 SRAMs. Ports, pin
names, clocks, resets, modes, registers and latencies are release 1.4's (start
24 cycles, fetch 3), and the host sees the differences in *Darwen-BEM
interface*, section One-lane derivative. Release 1.4's views are unchanged, so
both products' views can sit in one library.

.. list-table:: The derivative's hand-off
   :header-rows: 1

   * - item
     - ``darwen_bem_one_lane``
   * - cells
     - ``darwen_bem_one_lane`` (top), ``bem_carrier_one_lane`` (partition,
       instances ``u_carrier0`` to ``u_carrier3``, the right-hand pair mirrored)
   * - outline
     - 2,208.96 x 1,969.38 um (4.35 mm2); partition 804.48 x 965.16 um
   * - pins
     - release 1.1's 291 pins on the same edges, layers and sizes and in the
       same order, moved with the die's centre lines: north and south pins by
       -201.12 um in x, west and east pins by -351.54 um in y (``make
       check-floorplan-darwen_bem_one_lane`` holds the order)
   * - supplies
     - TopMetal2 straps across the die, as release 1.4
   * - clocks
     - ``clk_sample`` 7.142 ns, ``clk_fabric`` 16 ns; mean sample-clock arrival
       at the top's registers 2.019 ns slow, 1.284 ns typical, 0.867 ns fast
       (release 1.6)
   * - views
     - ``build/handoff_one_lane`` from ``make handoff PRODUCT=one_lane``: the
       merged GDS, both LEFs, Liberty at slow, typical and fast for both
       levels, netlists, parasitics, each mode's constraints, the usable
       macro list, the mean clock arrivals and a manifest
   * - spares
     - 288 in 32 groups, as release 1.4, all free
   * - lane count
     - 1 a carrier; no register states it, and a read of lane 1's waveform
       window ends with ERROR

The port budgets are release 1.4's and are met on the derivative top's own slow
model (``make model-timing PRODUCT=one_lane``). The read-port registers of
each 512x32 are clocked one buffer after the macro, as in release 1.4, but the
macro and its registers are brought back to the balanced latency of the rest of
the tree, so a chip-level check sees about 0.16 ns between a macro and its
registers and no early group (*Darwen-BEM specification*, section One-lane
derivative). The derivative's LEF has no earlier release to be held to, and
``check-abstract`` holds it to its own layout.

Release 1.4
-----------

Release 1.4 is a speed grade: ``clk_sample`` runs at 140 MHz (7.142 ns) in
place of 127.5 MHz, and the stream rate goes up with it to 140 MS/s. The
function is release 1.3's, ``STATUS.SAT_SEEN`` included, and every latency stays:
24 cycles from a burst's scheduled start to its first sample at ``dac_*`` and 3
cycles from a waveform address to the interpolator. A lockstep simulation of
release 1.3's RTL against release 1.4's compares every output in every cycle of
every bench run, with no mask (``make lockstep``). The clock period is the only
change the host needs to know of; the host programs times in cycles, so an
offset or length in cycles lasts 9% less time.

Both levels are laid out again from the same RTL. The top's outline, pins and
pin order are release 1.1's, from the same extract of its final DEF, and the
partition's outline and pins are release 1.0's, so the top floorplan and the
chip's placement of the block are unchanged.

.. list-table:: Views of release 1.4 against release 1.3
   :header-rows: 1

   * - view
     - release 1.4
   * - ``darwen_bem.lef``
     - release 1.0's class, size, pins and pin shapes (``make check-lef``); the
       pins' antenna figures follow the new wiring to each pin, and every other
       line equals release 1.3's
   * - ``bem_carrier.lef``
     - release 1.0's class, size, pins and pin shapes (``make check-views``),
       with new antenna figures
   * - every timing model (``_slow``, ``_typ``, ``_fast.lib``), netlist,
       parasitics, resolved constraints and ``darwen_bem_CORNER_arrival.txt``
     - new, from the new layouts, each timing model written in a session of
       its own corner
   * - ``darwen_bem.gds``
     - new
   * - ``darwen_bem_spares.txt``
     - the 288 spare cells in 32 groups, by the same script, all free again
       (``SAT_SEEN`` is now ordinary logic); ``darwen_bem_spares_used.txt`` is
       empty

The chip must time the block at 7.142 ns with release 1.4's models. The port
budgets are the same in ns (DAC 3.5, corrections 3.9, network clock reference
3.1, AHB 8) and are met on the top's own slow model (``make model-timing``).
The mean clock arrival at the top's sample-clock registers is 2.267 ns at the
slow corner, 1.415 ns typical and 0.929 ns fast (release 1.3: 2.356 ns slow).

Two kinds of cells are new to the block. The registers on the read port of
each 512x32 SRAM (the partitions' waveform banks and the top's plan RAM, 544
in all) are ``sg13g2_sdfbbp_1``, a scan flip-flop with set and reset whose set
and reset are tied off, and each group of eight hangs on its own
``sg13g2_buf_8`` one buffer after the macro's clock. A chip-level hold or skew
check that assumes the macro and its output registers are balanced will see
about 0.16 to 0.18 ns of skew there, which is intended (*Darwen-BEM
specification*, section Timing at 140 MHz).

Release 1.3
-----------

Release 1.3 adds ``STATUS.SAT_SEEN`` (bit 17), a sticky flag that the composite
stream has clipped at the DAC port (*Darwen-BEM interface*, section Registers).
A ``STATUS`` write with bit 17 one clears it, and the sample reset clears it.
Nothing else changes at the ports: a lockstep simulation of release 1.2's RTL
against release 1.3's compares every output in every cycle of every bench run,
bit 17 of ``STATUS`` reads aside (``make lockstep``).

It is a metal-only change on release 1.2's final top. Only Metal1 to Metal4 and
Via1 to Via3 differ from release 1.2's masks (``make mask-diff``). The base
layers, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 are release
1.2's, and no cell was added, removed, moved or resized. A chip that has taken
release 1.2's base layers takes release 1.3 by its Metal1 to Metal4 and Via1 to
Via3 masks alone.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - view
     - release 1.3
   * - ``bem_carrier`` LEF, timing models, netlist, parasitics and constraints
     - release 1.0's files, with equal digests (``make check-views``)
   * - ``darwen_bem.lef``
     - byte for byte release 1.2's, which keeps release 1.0's size, pins and
       pin shapes (``make check-lef``)
   * - ``darwen_bem.gds``
     - new in Metal1 to Metal4 and Via1 to Via3 only
   * - ``darwen_bem.v``, ``darwen_bem_CORNER.spef``, ``darwen_bem_CORNER.lib``,
       ``darwen_bem_CORNER_arrival.txt``, ``darwen_bem.MODE.sdc``
     - new, from the changed layout
   * - ``darwen_bem_spares.txt``
     - written again: the 275 spare cells left, the 13 used ones gone
   * - ``darwen_bem_spares_used.txt``
     - new: the 13 spare cells that ``SAT_SEEN`` uses, with their nets

The flag is ``spare_u_combiner_2_sdfrbp_1`` in the netlist. It is on the
free-running branch of ``clk_sample`` and in the scan chain on ``scan_in[17]``,
which now holds 1,821 flip-flops (1,820 before); the other 19 chains are
unchanged. 31 spare flip-flops stay outside the chains with their clock tied.
The spares left are 32 ``sg13g2_a21oi_1``, 30 ``sg13g2_buf_4``, 31
``sg13g2_inv_2``, 29 ``sg13g2_mux2_1``, 29 ``sg13g2_nand2_1``, 29
``sg13g2_nor2_1`` and 31 ``sg13g2_sdfrbp_1``, with their 64 tie cells.

Timing at the ports, the partitions' boundaries and the top's sign-off slacks are
within 0.005 ns of release 1.2's (runs/eco-2.rst, runs/signoff-10.rst).

Release 1.2
-----------

Release 1.2 lays the top out again with most of its idle clock power taken
away, a planned reset distribution and spare cells for later metal-only
changes. Nothing changes at the ports: a lockstep simulation of release 1.1's
RTL against release 1.2's compares every output in every cycle of every bench
run (``make lockstep``). The outline, the pins and the pin order are release
1.1's, taken from an extract of its final DEF, and the top's LEF keeps release
1.0's size and pin shapes. The partition and its ten views are release 1.0's,
with equal digests.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - view
     - release 1.2
   * - ``bem_carrier`` LEF, timing models, netlist, parasitics and constraints
     - release 1.0's files, with equal digests (``make check-views``)
   * - ``darwen_bem.lef``
     - release 1.0's size, pins and pin shapes (``make check-lef``); the
       obstructions follow the new layout
   * - ``darwen_bem.gds``, ``darwen_bem.v``, ``darwen_bem_CORNER.spef``,
       ``darwen_bem_CORNER.lib``, ``darwen_bem_CORNER_arrival.txt``
     - new, from the new layout
   * - ``darwen_bem_spares.txt``
     - new: the spare cells with their masters and places

The top now gates the port registers toward each partition, its control,
counter and access registers, and the time base's strobe pipeline (the
*Darwen-BEM specification*, section Clocks and power). Every gate is open in
``shift``, so the scan chains are unchanged in length and order of use, and
every gated register still clears in the sample reset.

Spare cells. 288 cells in 32 groups of nine stand around the register block,
the scheduler, the terminal unit and the combiner. Their names are
``spare_UNIT_POINT_CELL``, for example ``spare_u_regs_3_mux2_1``, and each
group has its own ``spare_UNIT_POINT_tielo`` and ``_tiehi``. All inputs are tied
low and the flip-flop's reset high, the outputs are open, and the cells are
fixed. The spare flip-flops are ``sg13g2_sdfrbp_1`` with their clock tied, so
they stand outside the scan chains. A metal-only change reconnects a spare's
inputs and outputs and leaves its place alone.

.. list-table:: Release 1.2 figures
   :header-rows: 1

   * - figure
     - release 1.2
     - run
   * - top setup, functional and shift mode, slow, ns
     - +0.538 and +2.150
     - signoff-9
   * - top hold, worst mode and corner, ns
     - +0.075
     - signoff-9
   * - top power at sign-off
     - 43.85 mW (release 1.1: 50.61)
     - signoff-9
   * - idle power, top's own cells and whole design over full load
     - 6.26 mW and 9.7% (release 1.1: 13.93 mW and 13.4%)
     - power-3
   * - flat setup and hold, slow corner, ns
     - +0.410 and +0.283
     - flat-timing-5
   * - flat hold, fast corner, ns
     - +0.076 (kit revision +0.054)
     - flat-timing-5
   * - mean clock arrival at the top's registers, slow, ns
     - ``clk_sample`` 2.356 (release 1.1: 2.240)
     - handoff-2

Resets. The sample reset's synchronizers stand at the east edge of the spine at
mid-height and the fabric reset's between its port and the bridge, and each
reset net has a planned tree of buffers with at most eight loads each
(runs/reset-tree-1.rst). Each raw reset bound keeps at least 2.0 ns of slack in
both modes. The thinnest is the sample reset's 10 ns bound in ``shift``,
+2.08 ns in flat timing, through the bridge's own synchronizer.

Release 1.1
-----------

Release 1.1 adds two controls at the DAC port, for tester boards whose I and Q
are wired crossed or whose upconverter inverts the spectrum. It was made as an
ECO on release 1.0's routed top: the partition and all its views are release
1.0's, the top's outline, pins and LEF are unchanged, and no released cell of the
top moved. With both new bits at zero, their reset value, the port carries
release 1.0's stream.

.. list-table:: New bits of ``CTRL`` (0x000)
   :header-rows: 1

   * - bit
     - name
     - reset
     - effect at the DAC port
   * - 8
     - ``SWAP_IQ``
     - 0
     - ``dac_i`` carries Q and ``dac_q`` carries I
   * - 9
     - ``INVERT_Q``
     - 0
     - Q is negated, -32768 giving +32767, before the exchange

A ``CTRL`` write changes ``SHIFT``, ``SWAP_IQ`` and ``INVERT_Q`` together, from
the third sample after the cycle in which the register block performs it, and
every sample carries wholly the old or wholly the new setting. ``rst_sample_n``
clears both bits, and ``rst_fabric_n`` alone leaves them. ``dac_valid``, the
start latency of 24 cycles, the fetch latency of 3 cycles and the stream of one
sample per cycle are unchanged. The specification and interface description in
``doc/`` now include these bits.

.. list-table:: Views of release 1.1 against release 1.0 (eco-1)
   :header-rows: 1

   * - view
     - release 1.1
   * - ``bem_carrier`` LEF, timing models, netlist, parasitics and constraints
     - release 1.0's files, with equal digests
   * - ``darwen_bem.lef``
     - equal to release 1.0's
   * - ``darwen_bem.func.sdc``, ``darwen_bem.shift.sdc``, ``usable.txt``
     - equal to release 1.0's
   * - ``darwen_bem.gds``, ``darwen_bem.v``
     - new: 165 cells added, none removed
   * - ``darwen_bem_CORNER.spef``, ``darwen_bem_CORNER.lib``
     - new, from the ECO's database; the port budgets hold on the slow model
   * - ``darwen_bem_CORNER_arrival.txt``
     - ``clk_sample`` 2.240, 1.413 and 0.940 ns (release 1.0: 2.238, 1.412, 0.940)

Release 1.1's views are built by ``make eco-handoff`` on a checkout of commit
253cd6e, which compares their digests with release 1.0's manifest. The scan chain on
``scan_in[17]`` is four flip-flops longer (1,822), since the new registers are
scan flip-flops stitched ahead of the DAC register ``dac_i[3]``.

.. list-table:: Release 1.1 figures
   :header-rows: 1

   * - figure
     - release 1.1
     - run
   * - top sign-off
     - SIGNOFF PASS, 32 passed
     - signoff-8
   * - top setup, functional and shift mode, slow, ns
     - +0.547 and +0.014
     - signoff-8
   * - top hold, worst mode and corner, ns
     - +0.058
     - signoff-8
   * - cells added, removed, moved
     - 165, 0, 0
     - eco-1
   * - nets routed again
     - 363 (goal 500)
     - eco-1
   * - flat setup and hold, slow corner, ns
     - +0.410 and +0.314
     - eco-1
   * - flat hold, fast corner, ns
     - +0.060 (kit revision +0.046)
     - eco-1
   * - flat setup, slow corner, kit revision, ns
     - +0.069
     - eco-1
   * - idle to full standard-cell power
     - 13.4%
     - eco-1

Views handed over
-----------------

``make handoff`` builds every view from the routed databases into
``build/handoff``. Its ``MANIFEST.txt`` is generated with them and gives the
level, corner, commit and digest of each file.

.. list-table::
   :header-rows: 1

   * - view
     - ``darwen_bem``
     - ``bem_carrier``
   * - layout
     - ``darwen_bem.gds``, partitions and SRAMs merged in, checked for
       withdrawn macros
     - inside the top's GDS
   * - abstract
     - ``darwen_bem.lef``
     - ``bem_carrier.lef``
   * - timing model, slow, typical and fast
     - ``darwen_bem_CORNER.lib``
     - ``bem_carrier_CORNER.lib``
   * - mean clock arrival at the registers, each corner
     - ``darwen_bem_CORNER_arrival.txt``
     -
   * - netlist
     - ``darwen_bem.v``
     - ``bem_carrier.v``
   * - parasitics, each corner
     - ``darwen_bem_CORNER.spef``
     - ``bem_carrier_CORNER.spef``
   * - constraints, ``func`` and ``shift``
     - ``darwen_bem.MODE.sdc``
     - ``bem_carrier.MODE.sdc``
   * - usable macro list, from the installed kit
     - ``usable.txt``
     -
   * - spare cells, from release 1.2
     - ``darwen_bem_spares.txt``
     -

The kit's extraction rules have a single corner. Each SPEF is that extraction
with the capacitance unit set to 1.12 pF at slow (maximum RC), 1 pF at typical
and 0.88 pF at fast (minimum RC), and resistance as extracted, which is how
sign-off treats the same rules. Each timing model was written in a session of its
own with only its corner loaded, from that corner's SPEF, and the top's model
reads the partition's model of the same corner.

The source constraints in ``constraints/`` pick the register that each port
budget counts from with a procedure of the sign-off installation. The hand-off SDC
files are those constraints as the timer holds them on the routed database, with
that register named, so that they read without that procedure.

Outline and pins
----------------

The outline is about square, with the partitions in a 2x2 array either side of a
vertical spine. Pins sit on all four edges by interface:

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - layers
   * - north
     - AHB-Lite slave, ``clk_fabric``, ``rst_fabric_n``
     - 115
     - Metal2, Metal4
   * - west
     - correction input (``corr_*``), network clock reference (``ncr_*``)
     - 99
     - Metal3, Metal5
   * - east
     - DAC stream (``dac_*``), ``clk_sample``, ``rst_sample_n``
     - 35
     - Metal3, Metal5
   * - south
     - scan (``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``)
     - 42
     - Metal2, Metal4

Each signal pin carries the router's antenna figures in the LEF. The 144 top
ports have an antenna diode beside their first gate.

Supplies
--------

One supply pair, ``VDD`` and ``VSS``, on horizontal TopMetal2 straps 8 um wide
that run across the whole width: 42 for ``VDD`` and 41 for ``VSS``, each net at a
64 um pitch, 16 um apart. They are the supply pins in the LEF, and the chip's
grid is expected to feed them from TopMetal2 at the east and west ends or from
above. The static IR-drop limit of 3% per rail is shared, 1.5% inside a
partition and 1.5% at the top. Sign-off fed the top's grid at its TopMetal2 pins
and read 0.081% of drop, and the partition's grid fed at its TopMetal1 pins
0.02% (signoff-7).

Clocks and port timing
----------------------

``clk_sample`` (140 MHz) enters on the east edge and ``clk_fabric`` (62.5 MHz)
on the north edge. They are asynchronous, and the only crossings are the
register bridge's handshake and the two reset synchronizers.

The tree inside the block takes ``clk_sample`` from its pin to every sink in 2.16
to 2.42 ns at the slow corner, with 0.26 ns of skew over all 22,412 sinks of both
levels (flat-timing-4). The mean arrival at the top's registers, which the port
budgets count from, is in the table below. The chip's tree must deliver
``clk_sample`` to the DAC interface and the hub receive path, and ``clk_fabric``
to the AHB master, with the same insertion, or the budgets shrink by the
difference.

.. list-table:: Mean clock arrival at the top's registers, ns (handoff-1)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_sample``
     - 2.238
     - 1.412
     - 0.940
   * - ``clk_fabric``
     - 0.543
     - 0.339
     - 0.223

The port budgets of the specification (DAC stream 3.5 ns, correction input
3.9 ns, network clock reference 3.1 ns, AHB-Lite 8 ns each way) are the chip's
share of the period, counted from that mean arrival. The top's timing model has
its arcs from the clock pins, so with the model each input delay is the budget
plus the mean arrival and each output delay the budget minus it. ``make
model-timing`` reads the slow model alone in a one-cell wrapper in this way,
with the specification's clocks, uncertainties, driver and load:

.. list-table:: Port budgets on the top's slow model, ns (handoff-1)
   :header-rows: 1

   * - interface
     - budget
     - setup slack
     - hold slack
   * - correction input
     - 3.9
     - 1.464
     - 0.854
   * - ``corr_ready``
     - 3.9
     - 1.628
     - 1.838
   * - network clock reference
     - 3.1
     - 1.990
     - 0.504
   * - DAC stream
     - 3.5
     - 2.628
     - 0.926
   * - AHB-Lite input
     - 8.0
     - 3.685
     - 0.920
   * - AHB-Lite output
     - 8.0
     - 5.723
     - 0.989

Resets
------

Both resets are active low and may assert at any time. A reset of one domain
alone leaves the other running. ``rst_sample_n`` is synchronized inside the block
in each domain. ``rst_fabric_n`` also reaches the AHB slave's own flip-flops
directly, so that a transfer in the first cycle after the release is seen. The
chip's reset controller must therefore release ``rst_fabric_n`` synchronously to
``clk_fabric``, as it does for the AHB master. Sign-off lists that input as a
crossing it does not check. While the sample domain is in reset the DAC outputs
read zero, ``dac_valid`` and ``corr_ready`` are low and AHB accesses end with
ERROR. SRAM contents survive either reset, so the waveform library, plan and
terminal table need not be reloaded.

Test
----

Full scan with 20 chains, each on one clock and inside one level:

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - clock
     - flip-flops each
   * - ``scan_in[4k+3:4k]`` to ``scan_out[4k+3:4k]``
     - partition ``u_carrierk``
     - ``clk_sample``
     - 1,058 or 1,059
   * - 16 to 18
     - top
     - ``clk_sample``
     - 1,818 to 1,820
   * - 19
     - top
     - ``clk_fabric``
     - 117

In ``shift`` both clocks run at 25 MHz (40 ns) with ``scan_en`` and ``test_mode``
high, and each internal reset follows its port. Clock gates are opened by
``scan_en``. The chains were shifted through in a zero-delay simulation of the
final netlists (``make verify``), and shift timing is part of both levels'
sign-off.

Layers, keep-outs and antennas
------------------------------

Every layer up to TopMetal2 is used inside the outline, so no chip wiring can
cross it. The partitions use Metal1 to TopMetal1, and the top adds TopMetal2 for
the straps and long signal wires. TopMetal2 signal wires keep 5 um from the
8 um straps, which the kit's wide-line spacing rule (TM2.bR) asks for, and the
LEF's TopMetal2 obstruction covers these keep-outs. They end at the outline.
Chip wiring that joins the straps at the outline must keep the same 5 um from
the block's TopMetal2 signal wires near the edge.

The kit's antenna deck counts any diffusion on a net as protection, even one
joined only through a higher metal. A copy that counts a layer's area unless a
diffusion is joined at or below it found no marker on the merged top GDS
(antenna-1). The chip's own antenna check can take the pins' antenna figures
from the LEF.

Fill and density
----------------

The GDS carries filler cells but no metal or front-end fill, and the kit's
density rules were not checked. Fill and the density check are left to chip
finishing. The SRAMs are the kit's own layouts and stand as black boxes in the
top's DRC and LVS.

Cell library revisions
----------------------

The layout, the timing models and the sign-off use the flow platform's copy of
the standard-cell Liberty. The kit's own copy is a later revision that gives
many cell inputs a range of capacitance, and the timer loads late paths with the
top of that range. The partition's ECO stage sizes cells on its routed database
until setup also holds with the later revision. A chip team may time the block
with either:

.. list-table:: Flat timing of the whole hierarchy, worst slack in ns (flat-timing-4)
   :header-rows: 1

   * - check
     - platform copy
     - kit revision
   * - setup, slow corner
     - +0.410
     - +0.069
   * - hold, slow corner
     - +0.315
     - +0.264
   * - hold, fast corner
     - +0.060
     - +0.046

What was not checked
--------------------

- Density rules and fill, as above.
- ``rst_fabric_n``'s release, which the chip must time on ``clk_fabric``.
- The SRAMs' insides, in DRC, LVS and the antenna runs.
- Gate-level and scan simulations are zero-delay.
- Power is an estimate at the typical corner without glitch power.
- In release 1.1 the bench bounds the first sample of a ``CTRL`` write inside
  the bus transfer, but cannot see the exact cycle. The reset of the two
  port-control registers does not show at the port.
