Top layout of release 1.2: frozen pins, planned reset trees, spare cells
========================================================================

Release 1.2 lays the top out again from its own RTL, with the partition's
release 1.0 views. Each run below is the whole top flow with four threads, about
two minutes; the figures are the flow's own (router extraction, both corners)
and flat timing's (``make flat-timing``, the abstract stage's extraction scaled
for each corner, both levels' netlists).

Pins. A first layout of release 1.1's RTL at commit 09dfd21 with the release
1.0 flow moved 131 pins: the pin placer's result follows the netlist. The
floorplan now places every signal pin from ``signoff/frozen/darwen_bem_1.1.def``,
an extract of release 1.1's final DEF (``scripts/frozen_extract.py``), and the
frozen check passes on ports, pins, pin order and outline. The top's LEF keeps
release 1.0's size, pins and shapes (``make check-lef``, 293 pins, 584 shapes).

Reset trees. The synchronizers are moved to their planned spots and the trees
are built after the first placement, before timing-driven placement repairs
any net (``flow/darwen_bem/place.tcl``, ``flow/darwen_bem/buffer_tree.tcl``).
Built after timing-driven placement, they found every net already buffered by
the placer's own repair. The synchronous reset reaches its loads through 23
buffers and an inverter that synthesis builds; the buffers are taken out and the
inverter's net gets a tree as well. runs/reset-tree-1.rst has the trees.

Spare cells. 288 cells in 32 groups, placed after timing-driven placement,
legalized with the rest and fixed. The floorplan check and the scan trace first
failed on the 32 spare flip-flops outside the chains; both now count a flop
whose clock a tie cell holds as a spare, and say how many they found.

Closure. Two layouts missed release 1.1's flat figures.

- Setup. Flat slow setup fell to +0.363 ns on ``u_terminal.ram_din1[1]`` to
  ``u_scheduler.x_payload[39]``, where a hold delay (``dlygate4sd3``, 0.675 ns)
  for the terminal SRAM's data pin sat on the net that also feeds the
  scheduler. The flow read the same path 0.16 ns faster. Hold repair now keeps
  0.2 ns of setup slack (``hold_setup_margin``), and setup repair at the top
  aims 0.2 ns higher. Flat slow setup came back to +0.410 ns, the partition's own
  path.
- Hold. Flat fast hold then fell to +0.047 ns from ``ncr_time[18]`` into
  ``u_timebase.ncr_time_q[18]``, which sat behind the strobe gate. The gate and
  its own three buffer levels clocked the register 0.16 ns after the mean
  arrival that the input budget counts from. A hold margin of 0.15 ns in the flow
  did not help (+0.047 ns, and 6,000 um2 more area) and was taken back. The port
  register went back to the free clock, and flat fast hold is +0.076 ns.

.. list-table:: Top layouts of release 1.2
   :header-rows: 1

   * - commit, change
     - flow setup / hold (ns)
     - flat slow setup
     - flat fast hold
     - shift reset bound (flat, slow)
     - cell area (um2)
   * - 09dfd21, release 1.1's RTL, release 1.0's flow
     - +0.526 / +0.054
     -
     -
     -
     - 569,609
   * - ecffcfd, gates, frozen pins, trees, spares
     - +0.566 / +0.085
     - +0.410
     - +0.078
     - +2.835
     - 577,108
   * - synchronous reset tree planned
     - +0.525 / +0.089
     - +0.363
     -
     - +3.355
     - 575,996
   * - hold repair keeps setup slack
     - +0.535 / +0.073
     - +0.410
     - +0.050
     -
     - 574,613
   * - hold margin 0.15 (taken back)
     - +0.535 / +0.121
     - +0.410
     - +0.047
     -
     - 580,588
   * - bad79bb, ``ncr_time`` port register on the free clock
     - +0.540 / +0.086
     - +0.410
     - +0.076
     - +2.082
     - 579,191

The cell areas include the 288 spare cells, about 4,650 um2. The layout of
bad79bb has 0 overflow and 0 router DRC violations. Its thinnest shift-mode
reset path is no longer the reset tree: it runs from ``rst_sample_n`` through
the bridge's own synchronizer of the sample reset (``u_bridge.u_sample_reset_sync``),
1.6 ns of port wire from the east edge to the bridge in the north, and 4.6 ns
of the bridge's fabric-side logic into ``held_wdata``. It keeps 2.08 ns, just
over the 2.0 ns margin.
