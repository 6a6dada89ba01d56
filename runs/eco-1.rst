Release 1.1 ECO on the routed top
=================================

Release 1.1 adds ``CTRL.SWAP_IQ`` and ``CTRL.INVERT_Q`` at the DAC port. We made
it on release 1.0's routed top database (``build/darwen_bem/6_route.odb``, as
``make`` rebuilds it) and left the partition alone. ``make eco-layout``,
``eco-abstract``, ``eco-eq-final``, ``eco-flat-timing``, ``eco-verify`` and
``eco-handoff`` ran at ``THREADS=4`` on the ECO script of commit fcb8ed6.

Plan
----

The patched RTL (``eco/rtl.patch`` on a copy of ``rtl/``) was synthesized as the
top is, and ``eco/cone_patch.py`` compared its registers with release 1.0's
netlist:

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - new registers (``u_regs.ctrl_swap_iq``, ``ctrl_invert_q``,
       ``u_combiner.port_swap_iq``, ``port_invert_q``)
     - 4
   * - registers whose data cone reaches a new one (32 DAC port registers,
       ``u_regs.access_rdata[8]`` and ``[9]``)
     - 34
   * - gates in those cones, back to register outputs and named cells
     - 290
   * - nets of release 1.0 that the cones read
     - 94

The goals in ``signoff/darwen_bem_eco.toml`` were written from this plan before
any sign-off run: at most 320 cells added, 40 removed, none moved and 500 nets
routed again.

The ECO
-------

``eco/functional_eco.tcl`` builds the cones into the database. Each input is
taken from the nearest buffered copy of its net with room under the fanout limit
of 8, and never from a port's own net, so that the pins' antenna figures stay
release 1.0's. The new registers are scan flip-flops beside the DAC registers,
clocked from the leaf nets ``clknet_leaf_68`` to ``70`` of ``clk_sample``, which
had room, and stitched into the chain on ``scan_in[17]`` ahead of
``u_combiner.dac_i[3]``. The 31 gates of the old read-back cones of bits 8 and 9
drove nothing else and were removed. The released cells were locked while the new
ones were legalized, and no released cell moved.

The first run left the router 941 violations to repair after its first pass,
and 765 nets were routed again against the plan's 500. Most of them were shorts
between the new cells' Metal1 pins and released Metal1 wires over the free
sites, which the router cleared by moving those wires' nets. The sites under
released Metal1 wires are now blocked while the new cells are legalized:

.. list-table::
   :header-rows: 1

   * - legalization
     - router violations after the first pass
     - nets routed again
     - slow setup after the ECO
   * - free sites
     - 941
     - 765
     - +0.520 ns
   * - sites under Metal1 wires blocked (kept)
     - 549
     - 691
     - +0.523 ns
   * - sites under Metal1 and Metal2 wires blocked (tried)
     - 323
     - 579
     - -1.389 ns

With Metal2 blocked too the cells landed far from their loads and setup failed,
so that was not kept. The 549 remaining violations are Metal2 shorts with
released wires, and the router's incremental global route takes up neighbouring
nets around 100 overfull edges. ``nets_rerouted`` therefore stays over its goal
and is listed as open. Log lines are in ``tools/logs/eco-1.txt``.

The first whole sign-off of the ECO'd top failed one path: the raw reset's
10 ns bound in shift mode, ``rst_sample_n`` to ``u_terminal.term_done``, at
-0.018 ns, where release 1.0 had +0.027 ns. The read-back cones of the new bits
take the synchronized reset, and their two loads had gone on a buffer in the
middle of its tree on that path; the router had also lengthened a net of the
raw reset's tree by 8 fF while clearing shorts. New loads now go on the ends of
a buffer tree, where they slow no other branch. On the router's own extraction,
which reads this path about 45 ps slower than sign-off, the path went from
-0.065 ns to -0.032 ns, against -0.017 ns for release 1.0.

.. list-table:: Figures of the frozen check (sign-off, ``--only frozen,goals``)
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells added
     - 320
     - 294
   * - cells removed
     - 40
     - 31
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 500
     - 691, open

Ports, pins, pin order, outline, placement (with the 31 removed gates excepted)
and the clock tree (with the four new sinks excepted) are kept.

Checks on the ECO's layout
--------------------------

Equivalence proved the ECO's final netlist equal to the patched RTL (4 s), and
release 1.0's final netlist not equal to it (``make eco-eq-bad``, 48 s). The
top's LEF from the ECO's database is byte for byte release 1.0's.

.. list-table:: Flat timing, worst slack in ns (``make eco-flat-timing``)
   :header-rows: 1

   * - corner, library
     - setup
     - hold
     - clk_sample skew
   * - slow, platform copy
     - +0.410
     - +0.312
     - 0.277
   * - typical, platform copy
     - +2.255
     - +0.172
     - 0.160
   * - fast, platform copy
     - +2.802
     - +0.060
     - 0.104
   * - slow, kit revision
     - +0.069
     - +0.260
     - 0.272
   * - fast, kit revision
     - +2.777
     - +0.046
     - 0.103

Release 1.0 read +0.410 and +0.315 at slow and +0.060 hold at fast
(flat-timing-4), so the ECO took 3 ps of hold margin at slow and nothing at the
bounding corners. Insertion delay is 2.159 to 2.436 ns at slow.

``make eco-verify`` passed: the lane latency of 3 cycles, a shift through all 20
chains of both netlists (chain 17 now 1,822 flip-flops), reset from X (621
checks) and idle over full standard-cell power of 13.4% (limit 15%).

``make eco-handoff`` built release 1.1's views and compared them with release
1.0's manifest: all ten partition views and the top's LEF and SDC files have
release 1.0's digests, and the top's netlist and GDS differ. Its bad case, a
reference manifest with another LEF digest, fails as it must. On the top's slow
model every port budget holds; the correction input is the worst at +1.428 ns
(release 1.0: +1.464 ns).

Not checked
-----------

- The bench bounds the first sample of a ``CTRL`` write inside the bus transfer
  but cannot see the cycle in which the register block performs it, so the
  exact third sample is not tested.
- The reset of the two port-control registers does not show at the port, since
  the sums are zero during and after a sample reset.
