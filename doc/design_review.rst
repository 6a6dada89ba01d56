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

