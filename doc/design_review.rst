Darwen-BEM design review
========================

The plan was reviewed twice by readers who had only the requirements and the
plan, and who worked concrete cases through it. Release 1.2's additions to the
plan (the top's clock gates, the reset distribution and the spare cells) had a
review of their own. Each finding below was checked
against the kit's files and the plan before the plan was changed. The
specification carries every fix. The last column names the test or run that
covers the finding, and the status of that test is kept in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With delay D = I + f and step s, starting at I with position f put
       sample 0 at I - f/s, so at s = 0.5 and f = 0.5 the burst left 1.5
       samples early and moved the wrong way inside each sample.
     - high
     - Integer start is D rounded up, initial position is (start - D) x s
       (specification, section Walk and cut-off).
     - bench run ``test=fraction``: D in 1/32 steps at s = 0.5 and 0.98,
       output against the model, peak follows D
   * - R2
     - A read during a held sample reset kept ``ahb_hreadyout`` low and
       replayed the request after the reset; after a fabric reset an old
       acknowledge completed a write that was never performed.
     - high
     - Each domain's reset is synchronized into the other, a sample reset ends
       the pending access with ERROR, a fabric reset also resets the bridge's
       sample half, and requests carry a toggle tag.
     - bench reset runs: read in a held sample reset (ERROR within 6 fabric
       cycles), sample reset one cycle after the acknowledge, fabric reset in
       mid-access then a write in the first cycle after it, read back
   * - R3
     - 256 corrections in one superframe needed 16,384 bits of queue, or held
       ``corr_ready`` low and applied corrections late.
     - high
     - Pending timing and power changes and a tag live in the terminal entry
       and are folded in at the terminal's reads in the next walk.
     - bench ``test=workload``: 256 corrections per superframe, the last at
       the cut-off, ``corr_ready`` bound, next superframe against the model
   * - R4
     - Counting macros in, 62% needed a 7.27 mm2 die; with 40 um halos the
       plan's basis gave 65.8%.
     - high
     - Utilization is placed standard-cell area over the core less macros and
       20 um halos, measured by the project's script.
     - floorplan check at placement and after routing; ``core_area_um2`` from
       sign-off
   * - R5
     - 14 multipliers of about 960 cells each gave 16,000 cells a lane and an
       8.0 mm2 die.
     - high
     - Horner's rule (6 Farrow multipliers), a three-multiplier mixer and 2
       gain multipliers, narrow widths; ``bem_lane`` synthesized first.
     - first synthesis counts of ``bem_lane`` and each level in runs/
   * - R6
     - The lane clock gate closed at the last fetch while about 15 stages
       still held samples, which added a DC level and a stale tail.
     - medium-high
     - A valid bit travels with the samples, the gate stays open until the
       last valid sample leaves, an invalid lane adds zero.
     - bench reset runs: an isolated burst, then 10,000 idle cycles with a
       waveform write; ``dac_*`` exactly zero after the burst, also after a
       sample reset in mid-burst
   * - R7
     - A burst placed on the cycle after the previous burst's last output read
       both banks while the previous one still read one.
     - medium
     - A lane is busy until S + N + 1 (section Lane-busy gap).
     - bench ``test=backtoback`` at the gap and one under it at step 0.99;
       assertion in ``bem_wave_fetch`` that no bank gets two reads in a cycle
   * - R8
     - About 0.49 ns of slack on the SRAM read could be lost to 0.5 ns of skew
       between a macro's clock pin and its output registers.
     - medium
     - Each macro's clock pin and its output registers under one parent
       buffer, at most 0.2 ns of skew among them.
     - flat slow-corner timing of every A_CLK-to-register path; local skew
       check in the flat timing script
   * - R9
     - The plan SRAM, 416.64 um wide, left 21.7 um a side in the 460 um spine.
     - medium-low
     - The plan SRAM is turned upright (191.34 um wide).
     - floorplan check of macro orientation and halos; top global-route
       overflow
   * - R10
     - A reset asserting just after a clock edge during a write moved the
       enables inside the macro's hold window.
     - low-medium
     - Flip-flops that drive SRAM enables use a synchronously asserted reset.
     - static timing of those paths (no unconstrained reset path into an SRAM
       pin); bench run with a sample reset during waveform loading and a
       read-back of the library
   * - R11
     - SRAM input hold is 0.85 to 1.38 ns at the slow corner, not 0.91 ns, so
       about 2,400 delay cells were missing from the estimates.
     - low
     - The plan states the range and counts the cells.
     - hold at the slow and fast corners on every SRAM input; count of hold
       cells in runs/
   * - R12
     - The partition's input register made the lanes see the start time one
       cycle late.
     - low
     - The time base sends the time one cycle early.
     - the bench's ``start_latency_cycles`` figure against the table (24)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lanes assigned in plan order: A (nominal 1,000, delay 5,000) and B
       (nominal 1,100, delay 5,000) hold both lanes, so C (nominal 2,000,
       delay 0, ends long before A starts) is dropped as a collision, or queues
       behind A and misses its start.
     - high
     - A 16-entry store sorted by actual start; lanes are assigned at
       S - 64 in start order (section Sorting and lane assignment). The delay
       range is 0 to 1,023 samples, so the case runs scaled.
     - bench ``test=collisions``: the scaled out-of-order case plays C on time
       with no collision
   * - S2
     - A second correction before the terminal's first read of the next walk
       either applied a superframe early, delayed the first, or replaced it.
     - high
     - A correction that finds a due change folds it into the state in the
       same write, then stores itself with the next tag.
     - bench ``test=corrections``: A applies in superframe n+1, B in n+2
   * - S3
     - Counting the tree's 4.8 ns from the ``clk_sample`` pin, the DAC and
       ``corr_ready`` outputs had no time left in their 3.5 and 3.9 ns budgets.
     - medium
     - None needed in the block: the specification's port budgets count from
       the mean clock arrival at the port registers, so the insertion delay
       is not spent from them. The integration notes ask for the DAC and hub
       interfaces to be clocked from the same point. Port registers are placed
       at their die edge.
     - sign-off port timing in ``func`` at every corner
   * - S4
     - A strobe that stepped the counter from 9,999 to 10,001 skipped an equal
       compare (the lane waited 33.7 s) or started a burst a cycle early.
     - high
     - Lanes and busy times run on a free-running local time that never jumps;
       the offset to network time is applied when each start is formed.
     - bench ``test=slip``: slip while a descriptor waits and a burst plays
   * - S5
     - A sample reset during a waveform write cleared address registers while
       the enables stayed high, or closed the lane's clock gate so the enables
       never cleared.
     - medium
     - Every flip-flop that drives an SRAM pin, and the control logic feeding
       it, uses the synchronously asserted reset, and clock gates are held open
       in reset.
     - bench reset run with a sample reset during waveform loading and a
       read-back; static timing of the reset paths
   * - S6
     - A fabric reset during a write strobe into ``bem_regs`` cleared the
       bridge's address and data asynchronously and wrote a wrong register.
     - medium
     - The held address, data and direction registers have no reset, and the
       bridge's sample half is reset from the fabric reset synchronized to
       ``clk_sample`` for assertion and release.
     - bench reset run: fabric reset in mid-access, then every register read
       back

Review of release 1.2
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With ``ncr_sf_strobe`` registered at the port before it reaches the gate,
       the offset and cut-off would load at the third edge after the strobe,
       outside the stated window, and a superframe would walk with the old
       offset.
     - medium
     - The plan states that the raw port strobe drives the enable, and gives
       that path's budget as a clock-gating check (section Clocks and power).
     - the gate's assertion and fault ``fault_strobe_gate_offset``; bench
       ``test=slip``; sign-off and flat timing of the gating check (+2.24 ns)
   * - T2
     - Each reset tree's root net spans the spine and is driven by the
       synchronizer's mux, which later repair may not touch, so its capacitance,
       slew and delay were not derived.
     - medium
     - None to the plan: the root drives four loads (two ``sg13g2_buf_16`` and
       the second synchronizer), the mux is sized up in placement, and the
       deepest paths are measured.
     - sign-off's electrical check; ``make reset-tree`` (largest delay 1.24 ns
       from the root); flat timing of both raw bounds in both modes
   * - T3
     - A one-cycle sample reset: if a gate holding registers with the
       synchronously asserted reset took the first synchronizer's reset, those
       registers would see no edge while their reset is asserted.
     - low
     - The plan names each gate's reset term: the register block's gates take
       the synchronously asserted reset, the others, whose registers have none,
       the first.
     - fault ``fault_control_gate_reset_term``; reset-from-X check; bench reset
       runs
   * - T4
     - Partition k's read data is launched from its ungated port register and
       taken behind ``g_port[k].u_gate_port``, a gate's delay later, which
       costs hold across the instance port.
     - low
     - None: measured instead.
     - flat timing's boundary hold at the fast corner (worst top hold +0.076
       ns, at an AHB port); sign-off hold with the partition's models
   * - T5
     - The spare cells do no work, against the rule that every cell serves the
       function.
     - medium
     - Kept: release 1.2 asks for them, for metal-only changes. The plan says
       so and counts their area, leakage and list.
     - ``make handoff`` (the list, 288 fixed cells); the power record
   * - T6
     - The 32 spare flip-flops contradict "full scan replaces every flip-flop",
       and their clocks are tied.
     - low
     - The plan states the exception, and the scan checks count spares apart.
     - the floorplan check and ``make scan-shift-darwen_bem``; sign-off's
       constrained check
   * - T7
     - "A group of nine at each of eight points" around four units read as 72
       cells, not 288, and did not say where the grid stands.
     - low
     - The plan gives eight groups for each unit and the grid's centre and
       pitch.
     - ``scripts/spare_cells.py --expect 288`` in ``make handoff``

Release 1.3 review
------------------

This review read the requirements and the parts of the plan that release 1.3
adds or rests on: the specification's sections Combiner, Clip indicator,
Register bridge and resets, Reset distribution, Clocks and power, Spare cells
and Metal-only change of release 1.3, and the interface's register table. The
plan's netlist facts were taken as given, and delays come from the kit's slow
and fast Liberty and antenna rules from its technology LEF. The plan was then
changed as the section Resolution below says, and the specification carries
those fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Read per endpoint, the slack goal fails at ``access_rdata[17]``: the new
       mux in front of it adds 0.25 ns (``sg13g2_mux2_1`` A0 to X at the slow
       corner) to every path into it, against 0.157 ns allowed. The flag's D
       pin has no release 1.2 slack at all, because the spare's clock was
       tied, so the goal does not bound the new path. Read as "within 2%", a
       hold slack of +0.076 ns may also fall to -0.081 ns.
     - medium
     - State the goal on the worst setup and hold slack of each clock, mode
       and corner, never below zero. List the endpoints that change (the flag,
       ``access_rdata[17]``, the saturation registers behind the three compare
       nets that gain a load, the sinks of ``clknet_leaf_14_clk_sample``) with
       their release 1.2 slack where one exists, and require non-negative
       slack at each.
     - ECO sign-off timing against release 1.2's report, with the listed
       endpoints compared one by one in the run record
   * - U2
     - The clamp path has no budget. After the compare it passes
       ``nor2_1`` or ``mux2_1`` (0.19 or 0.33 ns), ``nand2_1`` (0.14 ns),
       ``buf_4`` into about 0.1 pF (0.30 ns), ``a21oi_1`` (0.27 ns),
       ``inv_2`` (0.08 ns) and the scan flip-flop's setup (0.33 ns), about
       1.4 ns at the slow corner against about 0.5 ns for the saturation's own
       register. It is launched behind the combiner's gate and taken on a free
       leaf. The path from ``CTRL.SHIFT``, which crosses the 580 um twice, is
       not named.
     - medium
     - Give release 1.2's slack at the saturation registers and at the end of
       the ``SHIFT`` path, less about 0.9 ns and the skew between the two
       leaves, as the estimate for both new paths. If that falls short,
       register the clamp in a combiner spare flip-flop on a free leaf and send
       the registered clamp north. The flag is then set from cycle d, and both
       documents' cycle statements change with it.
     - slow and fast timing of the flag's D from the pair registers and from
       ``CTRL.SHIFT``, in the ECO run record
   * - U3
     - Every touched net loses all its wires and is routed again on Metal1 to
       Metal4. A net that only gains or loses a pin (the clock and reset
       leaves, ``net1953``, ``held_wdata[17]``, the compare nets) and had a
       segment on Via4 or Metal5 in release 1.2 then changes a layer that must
       stay, and the existing sinks of the clock and reset leaves get new
       wiring and new arrival times.
     - medium
     - Keep every existing shape of a net that gains a pin and add only the
       new branch on Metal1 to Metal4. Cut only the stub of a pin that leaves.
       Before routing, list the layers of each touched net in release 1.2 and
       stop if any reaches Via4.
     - the layer list in the ECO run record; the mask XOR; setup and hold of
       the existing sinks of both leaves
   * - U4
     - The register table says a clearing write clears the flag "unless a
       clamp sets it in the same cycle". By the table's own rule, a clamp that
       sets the flag from write cycle w is the sample on ``dac_*`` in cycle
       w+1, which the specification lets the write clear. The sample that
       keeps the flag set is the one in cycle w+2. The cycle in which a write
       or read is performed is also not visible at the ports.
     - medium
     - Write "unless the sample on ``dac_i`` and ``dac_q`` in cycle w+2 is
       clamped, w being the sample cycle in which the write is performed". Add
       that a transfer is performed after its address phase and before it
       completes, so a read whose address phase follows cycle d-1 returns the
       flag and one that completes before cycle d-1 does not.
     - bench run with a clearing write performed in each of cycles d-2 to d+1
       of an isolated clamp, checked against the model at the strobe
   * - U5
     - Section Clip indicator relies on the sums behind a closed combiner gate
       being zero, but the plan nowhere gives that gate's enable. If the gate
       closed with a pair register still holding an I sum of 40,000 (20,000 at
       the port at ``SHIFT`` 1), a ``CTRL`` write of ``SHIFT`` 0 would make
       the compare report a clamp in every cycle. The flag would be set with no
       clamped sample at the port, and every clearing write would be undone.
     - low
     - Add the combiner's gate to the gate table with its enable, and make the
       assertion check that the pair and saturation registers hold zero
       whenever that enable is low.
     - bench run: a burst with an I sum of 40,000 at ``SHIFT`` 1, idle until
       the gate closes, ``SHIFT`` 0 written, a clearing write, then a read
       returning zero; the assertion in every run
   * - U6
     - The clamp wire is given as 580 um, but section Reset distribution puts
       the register block about 1,000 um north of mid-height, where the
       combiner sits. The wire may be 800 to 1,000 um, and the delay, the load
       on the ``buf_4`` and the antenna ratio grow with it.
     - low
     - State the placed coordinates of ``spare_u_combiner_6`` and
       ``spare_u_regs_6`` and the routed length, and correct the figure that
       is wrong.
     - the clamp net's routed length in the ECO run record
   * - U7
     - No cell can be added and the spare groups hold no diode. If the clamp
       net's long run lies on a lower layer than its climb at the driver (for
       example Metal2, going up to Metal4 at the combiner), then at the Metal2
       etch about 116 um2 of metal (580 um by 0.2 um) hangs on the 0.2418 um2
       gate of the ``a21oi_1`` B1 pin, a ratio of 480 against the kit's 200.
     - low
     - Route the long run on Metal4 with only short stubs below it at the
       sink, so the driver's diffusion is connected when it is etched, and
       check antennas on the touched nets before splicing.
     - sign-off's antenna check on the ECO database
   * - U8
     - The reset leaf is named without its root. Section Reset distribution
       plans two sample reset trees, the first synchronizer's and the one on
       the inverted net that carries the register block's synchronously
       asserted reset. A leaf of the second on the flip-flop's active-low
       ``RESET_B`` would hold ``SAT_SEEN`` clear in operation.
     - low
     - Name the root (the first synchronizer's active-low output) and say
       that the flag, unlike its neighbours, clears asynchronously, which is
       safe because it drives no SRAM pin.
     - equivalence of the ECO netlist with the patched RTL; bench run with a
       clamp and a read returning 1, then a sample reset and a read returning 0
   * - U9
     - ``spare_u_regs_1_nand2_1`` is labelled "no ``STATUS`` read", but
       ``net6554`` carries no direction, so on a ``STATUS`` write
       ``access_rdata[17]`` takes the flag as well. An RTL patch or model
       written from the label differs from the netlist on writes.
     - low
     - Call it "no ``STATUS`` access", and write the RTL patch and the model to
       load the flag on every ``STATUS`` access.
     - equivalence of the ECO netlist with the patched RTL
   * - U10
     - The change's goals name cells, nets, sign-off power and slack only.
       Flat timing, the reset bounds' 2.0 ns, idle power (7.0 mW at the top and
       10% of full load), full load (184.3 mW), the fetch and start latencies
       (3 and 24 cycles), the LEF byte-identical to release 1.0's and the
       unchanged partition views are missing, so the ECO's sign-off
       configuration has no figure to hold them to.
     - medium
     - List every goal of the change in one table in section Metal-only change
       of release 1.3, each with the run that measures it.
     - the ECO sign-off configuration's targets; ``make signoff`` with the ECO
   * - U11
     - After the change 11 spares are in use, but ``scripts/spare_cells.py
       --expect 288`` and the hand-off list still offer all 288, and the scan
       checks still expect 32 spare flip-flops and 1,821 on the
       ``scan_in[16]`` chain. A later change could pick
       ``spare_u_regs_6_sdfrbp_1`` again.
     - low
     - Release 1.3's hand-off lists the 277 free spares apart from the 11 in
       use, and its checks expect 31 spare flip-flops and 1,822 on that chain.
     - ``make handoff`` and the scan shift run on the ECO database
   * - U12
     - The plan keeps fill as it is. Where release 1.2 has metal fill on
       Metal1 to Metal4, in the database or added at the GDS merge, a new wire
       that crosses a fill shape shorts to it or breaks its spacing.
     - low
     - State where metal fill is made. Remove fill on Metal1 to Metal4 near
       the new wires before routing and fill those layers again after, keeping
       every other layer's fill from release 1.2.
     - DRC with density on the ECO GDS; the mask XOR

The rest was worked through without a fault. The 11 cells compute the stated
function, a clamp wins over a clearing write in the same cycle, and
``INVERT_Q`` and ``SWAP_IQ`` act after the compare. The cycle statements of
section Clip indicator agree with the ``CTRL`` timing in section Combiner and
with the latency table (a saturated sum formed at the edge that ends cycle t is
on the port in cycle t+2), and after a ``SHIFT`` change each sample is judged
with the shift it was formed with. The read-back mux clears under the
synchronous reset, the fabric reset does not reach the flag, and a clearing
write is taken while the combiner's gate is closed. Every net the change reads
stays within the fanout limit of 8 (the reset leaf and three compare nets reach
exactly 8), about 31 nets are routed again against a limit of 100, and the new
free-running flip-flop adds about 0.01 mW. At the fast corner the read path
from the flag into ``access_rdata[17]`` and the new scan link each have about
0.2 ns before clock skew and uncertainty, which sign-off hold measures.

Resolution
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - change to the plan
     - covered by
   * - U1
     - The slack target is read on the worst slack of each mode at each
       corner, as sign-off reports it, never below zero, and the new endpoints
       are listed with their own slack.
     - runs/signoff-10.rst (45 items against release 1.2's), ``make
       eco-paths``
   * - U2
     - The flag moved into the combiner, on the DAC registers' free-running
       leaf, so the clamp no longer crosses 580 um; only the clearing write and
       the read-back do, from registers with over 3 ns to spare.
     - ``make eco-paths``: clamp to flag +0.692 ns at slow
   * - U3
     - Every net read has wires on Metal4 at most (``_00972_`` in place of
       ``_00823_``, ``_01471_`` in place of ``held_wdata[17]``), the patch
       refuses a touched net above Metal4, and nets that reach Metal5 are held
       even at a touched pin. Nets that only gain a pin are routed again whole,
       which the leaves' sign-off slack covers.
     - ``make mask-diff`` (Via4 and Metal5 unchanged), runs/eco-2.rst
   * - U4
     - The register table now names the sample that keeps the flag set (the
       sum formed at the end of the write's cycle, on the port two cycles
       later). The bench derives the window of a read's cycle from the bridge's
       handshake and compares bit 17 only where the model's flag is decided.
     - bench runs dac_controls, idle, reset_sample, reset_fabric
   * - U5
     - The Clip indicator section states the gate's enable (any active lane,
       then 15 cycles of drain).
     - the RTL assertion ``sat_clamp |-> gate_enable``
   * - U6
     - The distance is given as measured, 520 um between the spare groups
       used; section Reset distribution measures to the bridge.
     - runs/eco-2.rst
   * - U7
     - No diode spare exists; the routed wires are judged by check_antennas
       and the strict deck.
     - sign-off antenna (runs/signoff-10.rst), ``make antenna-strict``
   * - U8
     - The reset leaf is named with its root, ``u_reset_sample.u_bypass``, the
       sample reset that asserts asynchronously.
     - equivalence (resets), bench run reset_sample
   * - U9
     - The read select is labelled as any ``STATUS`` access; like every
       register, ``access_rdata`` loads on writes too, as the RTL does.
     - sign-off equiv and rtl
   * - U10
     - Every target of the release is listed in the plan's last paragraph.
     - README, runs/eco-2.rst
   * - U11
     - The hand-off lists 275 free and 13 used spares (``--expect-used 13``),
       the scan tracer counts 31 spare flip-flops, and the chain on
       ``scan_in[17]`` holds 1,821.
     - ``make handoff``, ``make scan-shift-darwen_bem``
   * - U12
     - The top has no metal fill, only filler cells, which the change leaves
       in place.
     - ``make mask-diff`` (base layers unchanged), sign-off frozen
       (base_layers)

Release 1.4 review
------------------

This review read the requirements and the parts of the plan that the 140 MHz
speed grade changes or rests on: the specification's sections Timing at
140 MHz, Clocks and power, Memories and Reset distribution, the survey of
release 1.3 at the new period, and the layout scripts that carry the fix. It
timed the built layout of attempt 3 flat at each corner with either cell
library and recomputed the budgets from the kit's Liberty. The findings were
fixed in attempt 4 (runs/closure-1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The stitcher builds its list of scan cells from the plain-to-scan map
       only, so ``sg13g2_sdfbbp_1`` is never stitched. The partition's chains
       hold 4,105 of 4,233 flops and the top's 5,547 of 5,579; the missing ones
       are the bank and plan RAM registers, whose scan inputs are left open,
       and the equivalence check refuses the netlist for the undriven pin.
     - high
     - The stitcher and the floorplan check take the fast flip-flop as a scan
       cell, and the floorplan check counts every flop with a scan data pin.
     - ``check-floorplan-LEVEL`` (fails on attempt 3's layout), ``make
       scan-shift-LEVEL``, ``eq-final-LEVEL``
   * - S2
     - The skew is set only in the clock tree stage, so the placed database
       times the reads without it: 4_place reads -0.050 ns in the partition
       and -0.041 ns at the top, which the flow report check fails with no
       pending row, and placement repair spends 33 rounds on paths that have
       no logic.
     - medium
     - Placement times the reads with 0.12 ns of latency on the registers'
       clock pins.
     - ``check-flow-LEVEL`` (4_place setup 0.000 ns in attempt 4)
   * - S3
     - The local skew passes by 1 to 3 ps: 0.197 ns at the plan RAM with the
       platform library and 0.199 ns with the kit's, 0.178 to 0.189 ns at the
       banks, against 0.2 ns. The tree's own spread of 0.06 to 0.07 ns comes on
       top of the requested 0.12 ns, derated to 0.126 ns.
     - medium
     - The tree below each macro's own buffer is taken out after the tree is
       built, and the registers hang on one ``sg13g2_buf_8`` for each eight,
       so every register of a macro gets the same delay.
     - ``make flat-timing`` (0.177 ns in attempt 4), ``make flat-timing-kit-lib``
   * - S4
     - ``flow/cts.tcl`` passes ``-latency_as_skew`` and ``-max_skew``, which
       OpenROAD's tree builder rejects, so the layout scripts do not keep to
       OpenROAD's commands, and without the first option the reads miss by
       0.158 ns again.
     - medium
     - The skew is built with ``remove_buffers``, ``insert_buffer`` and
       ``set_clock_latency``. The skew limit, the router's own option, is
       passed from the tool hooks in ``tools/``.
     - layout of attempt 4, ``tools/README.rst``
   * - S5
     - The plan states the wrong next-stage budget for a bank register (its
       tightest stage is the host read-back into ``wave_rdata``, 3.67 ns) and
       none for the plan RAM (``release_hold``, about 1.0 ns, 0.77 ns with the
       kit's library). It says hold gains, where it loses the skew, and gives
       0.11 ns of setup gain where the Liberty gives 0.108 ns for rising data
       and 0.083 ns for falling data.
     - low
     - The section Timing at 140 MHz gives both stages, the hold loss and the
       setup gain by edge.
     - flat timing fast hold into the registers (about 2.1 ns)
   * - S6
     - Synthesis already maps with the kit's library, so the 0.34 ns between
       the library revisions does not justify the margin, and nothing showed
       what the margin bought.
     - low
     - The margin is justified by the placed slack with and without it
       (Farrow multiplies -0.049 to +0.323 ns, mixer +0.035 to +0.395 ns with
       the kit's library, same utilization).
     - runs/closure-1.rst (synthesis margin)

Release 1.5 review
------------------

This review read the plan of the one-lane derivative (*Darwen-BEM
specification*, section One-lane derivative), the interface's derivative
section, the RTL with the define, the derivative's layout scripts and sign-off
configurations, the floorplan check, and the trial layouts with their short
sign-off timing runs. It linted the RTL with and without the define. Three of
the rows (R2, R3 and R4) are the cases found before the plan was written: the
idle ratio near 15% with release 1.4's workload, the bank and plan RAM reads at
7.142 ns, and a spine macro's keep-out in front of a partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The bench expects two lanes. With the define, the workload fails on
       fewer than eight bursts at once and reads lane 1's window, and
       reset_fabric, backtoback, collisions, slip, ordering and plan256 expect
       bursts on lane 1.
     - high
     - The bench takes ``LANES`` where the lane count enters, and each of
       these runs expects the one-lane outcomes (collisions where release 1.4
       plays on lane 1). Every two-lane run prints what it printed before.
     - ``signoff run --only design,bench`` at all four levels; the lockstep
       against release 1.3 at one lane, every run
   * - R2
     - The idle ratio rises toward 15% with the lanes, and the plan names no
       workload for it. With release 1.4's workload, whose second lane is busy
       about a quarter of the time, one lane loses bursts to collisions, and an
       activity dump of that run (whose bench failed) gave 15.4%.
     - high
     - The derivative's full load is its own workload, which chains four
       bursts on each carrier and keeps each lane 574 to 646 per mille busy,
       against release 1.4's lane 0 at 195 to 239, with no collision (section
       Full load of the one-lane derivative). The bench fails the workload if a
       lane falls below 239 per mille or a burst is lost.
     - ``make power-ratio PRODUCT=one_lane`` (12.1%, bar 15%), the workload's
       checks and ``make workload-bad``
   * - R3
     - A spine macro's keep-out can lie in front of a partition's pins, and
       the floorplan check's new items (room before the pins, pin order, the
       2-point utilization bar) had bad cases that no target ran.
     - high
     - The terminal RAMs stand 100 um inside the spine's edges. The check holds
       every SRAM keep-out out of the 40 um before each partition's pins,
       widened by 40 um at each end, and ``make check-floorplan-bad-one-lane``
       runs the bad cases in CI.
     - ``check-floorplan-darwen_bem_one_lane``, the bad cases (each seen to
       fail), the top's global route with no overflow, its port paths at
       placement
   * - R4
     - The bank reads and the plan RAM read are the derivative's worst paths at
       7.142 ns (-0.051 and -0.043 ns at placement with ideal clocks), and the
       balance buffers move the plan RAM's registers later into
       ``release_hold``.
     - high
     - The read-port measures of release 1.4 are kept, and the groups are
       balanced after the skew is built. Flat timing covers every path at each
       corner with both libraries.
     - whole sign-off (partition +0.064 ns, reads), ``make flat-timing``,
       ``make flat-timing-kit-lib`` with ``PRODUCT=one_lane``
   * - R5
     - The balance buffers in front of an SRAM's own buffer take hold margin
       from the paths into the macro.
     - medium
     - Hold repair runs after the balancing in the clock tree stage.
     - sign-off hold at the fast corner, flat fast hold with both libraries
   * - R6
     - The partition's shift-mode hold from ``scan_in[1]`` is +0.019 ns, below
       release 1.4's +0.032 ns.
     - medium
     - None; it passes, and it is listed as a thin margin.
     - sign-off hold in ``shift`` at the fast corner
   * - R7
     - The balancing loops stop silently at their buffer limit, and an unset
       ``cts_max_skew`` breaks them.
     - medium
     - Each loop stops the flow with an error when a pin is still early after
       the limit. Both derivative levels set ``cts_max_skew``.
     - the clock tree stage of both derivative levels
   * - R8
     - The local skew at the SRAMs is near its limit, and only the slow corner
       was read.
     - medium
     - None needed.
     - ``make flat-timing PRODUCT=one_lane`` at slow, typical and fast
       (0.175, 0.109 and 0.072 ns)
   * - R9
     - The 2-point bar turns release 1.4's partition (59.98% at placement)
       from pass to fail, and the derivative's partition finishes at 63.9%.
     - medium
     - The bar applies at placement, as the requirements' floorplan check
       does. Release 1.4's partition is held open by a pending row, since its
       outline is release 1.0's and its netlist stays as it is.
     - ``check-floorplan-bem_carrier`` (open), ``check-floorplan-bem_carrier_one_lane``
   * - R10
     - Pins are held to release 1.1's order on the placed database only, by
       order alone, and pins at one place sort by input order.
     - medium
     - The pin-order item compares layer and size as well and breaks ties by
       name. Pins are placed at the floorplan and not moved after it.
     - ``check-floorplan-darwen_bem_one_lane``, its bad case
   * - R11
     - The derivative had no IR drop or power figure, and the grid reports a
       via missing at a terminal RAM's supply pin in both products.
     - medium
     - None to the grid; sign-off's ``grid`` and ``ir`` judge the supplies.
     - whole sign-off of both derivative levels
   * - R12
     - Every top port now runs through the new die's channel or spine stretch,
       and the short runs timed neither port paths nor the partition pins.
     - medium
     - None needed.
     - whole sign-off (port budgets), ``make model-timing PRODUCT=one_lane``
   * - R13
     - ``desc_lane`` and ``wave_lane`` stay two bits, so a partition index of 1
       reads out of range at one lane, masked only by ``push_accept`` and
       ``lane_in_range``.
     - low
     - The interface requires ``desc_lane`` below ``LANES``; the top never
       sends another.
     - carrier_tb ``lane_range``, the lockstep at one lane
   * - R14
     - The specification said the RTL had not changed since the freeze.
     - low
     - Section RTL freeze lists each change after the freeze.
     - the specification
   * - R15
     - The comments of the derivative's locked limits give 15,000 cells for a
       one-lane partition and 11,000 a lane, where synthesis gives 16,809.
     - low
     - None; the files are locked, and the cell limit of 30,000 still holds.
     - sign-off ``size``
   * - R16
     - The room before the pins covered the pins' span exactly, so a keep-out
       just past either end passed.
     - low
     - The strip is widened by the room at each end.
     - ``check-floorplan-darwen_bem_one_lane``
   * - R17
     - The pin shift is 419.5 track pitches, so rounding decides it.
     - low
     - None needed. The shift is printed (-201.12 um) and is a whole number of
       pitches, and the pin-order item passes.
     - the floorplan log
   * - R18
     - Work in progress in the build rules and the bench was not reviewed.
     - low
     - Reviewed at integration.
     - CI
