Release 1.1 ECO on the routed top
=================================

Release 1.1 adds ``CTRL.SWAP_IQ`` and ``CTRL.INVERT_Q`` at the DAC port. We made
it on release 1.0's routed top database (``build/darwen_bem/6_route.odb``, as
``make`` rebuilds it) and left the partition alone. ``make eco-layout``,
``eco-abstract``, ``eco-eq-final``, ``eco-flat-timing``, ``eco-verify`` and
``eco-handoff`` ran at ``THREADS=4`` on the ECO of commit ddf681c.

Plan
----

The patched RTL (``eco/rtl.patch`` on a copy of ``rtl/``) was synthesized as the
top is, and ``eco/cone_patch.py`` compared its registers with release 1.0's
netlist. It found 4 new registers (``u_regs.ctrl_swap_iq``, ``ctrl_invert_q``,
``u_combiner.port_swap_iq``, ``port_invert_q``) and 34 registers whose data
cone reaches one of them: the 32 DAC port registers and ``u_regs.access_rdata[8]``
and ``[9]``. Their cones, back to register outputs and cells that the RTL names,
held 290 gates.

The goals in ``signoff/darwen_bem_eco.toml`` were written from this plan before
any sign-off run: at most 320 cells added, 40 removed, none moved and 500 nets
routed again.

The ECO
-------

``eco/functional_eco.tcl`` builds the new logic into the database. Each input is
taken from the nearest copy of its net at the end of a buffer tree with room
under the fanout limit of 8, and never from a port's own net, so that the pins'
antenna figures stay release 1.0's. The new registers are scan flip-flops beside
the DAC registers, clocked from the leaf nets ``clknet_leaf_68`` to ``70`` of
``clk_sample``, which had room, and stitched into the chain on ``scan_in[17]``
ahead of ``u_combiner.dac_i[3]``. The released cells are locked while the new
ones are legalized, and sites under released Metal1 wires are blocked, since a
cell placed there shorts its pins to the wire and the router then moves the
wire's whole net.

Three versions were run. Copying the cones whole added 294 cells, removed the 31
gates of the old read-back cones, and routed 765 nets again, most of them
neighbours that the router moved off the new cells' pins. Blocking the sites
under Metal1 wires took that to 691. The read-back cones were most of the rest:
synthesis had rebuilt the whole read multiplexer of bits 8 and 9, 101 gates,
for what is one more term in each bit. That part is now a hand-written patch
(``eco/readback_patch.sv``, six gates once synthesized) ORed into the released
read data inputs, since release 1.0 reads zero in those bits at offset 0x000. A
cone also stops at any net whose logic and name the released layout already
has.

.. list-table::
   :header-rows: 1

   * - version
     - cells added, removed
     - nets touched
     - router violations after its first pass
     - nets routed again
   * - cones copied whole
     - 294, 31
     - 392
     - 941
     - 765
   * - the same, sites under Metal1 wires blocked
     - 294, 31
     - 392
     - 549
     - 691
   * - read-back as a patch, Metal1 sites blocked (kept)
     - 165, 0
     - 225
     - 379
     - 363

Blocking the sites under Metal2 wires as well had given 579 nets with the whole
cones, but moved the cells so far that setup failed by 1.39 ns, so it was not
kept. Log lines are in ``tools/logs/eco-1.txt``.

The first whole sign-off of the ECO'd top (cones copied whole) failed one path:
the raw reset's 10 ns bound in shift mode, ``rst_sample_n`` to
``u_terminal.term_done``, at -0.018 ns, where release 1.0 had +0.027 ns. The
read-back cones take the synchronized reset, and their loads had gone on a
buffer in the middle of its tree on that path; the router had also lengthened a
net of the raw reset's tree by 8 fF while clearing shorts. New loads now go on
the ends of a buffer tree, where they slow no other branch. On the router's own
extraction, which reads this path about 45 ps slower than sign-off, release 1.0
reads -0.017 ns, the failing ECO -0.065 ns and the final one -0.030 ns.

.. list-table:: Figures of the frozen check (sign-off, ``--only frozen,goals``)
   :header-rows: 1

   * - figure
     - goal
     - result
   * - cells added
     - 320
     - 165
   * - cells removed
     - 40
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 500
     - 363

Ports, pins, pin order, outline, placement and the clock tree (with the four new
sinks excepted) are kept.

Checks on the ECO's layout
--------------------------

Equivalence proved the ECO's final netlist equal to the patched RTL, and release
1.0's final netlist not equal to it (``make eco-eq-bad``, 48 s). The top's LEF
from the ECO's database is byte for byte release 1.0's.

.. list-table:: Flat timing, worst slack in ns (``make eco-flat-timing``)
   :header-rows: 1

   * - corner, library
     - setup
     - hold
     - clk_sample skew
   * - slow, platform copy
     - +0.410
     - +0.314
     - 0.270
   * - typical, platform copy
     - +2.311
     - +0.172
     - 0.158
   * - fast, platform copy
     - +2.802
     - +0.060
     - 0.102
   * - slow, kit revision
     - +0.069
     - +0.263
     - 0.265
   * - fast, kit revision
     - +2.779
     - +0.046
     - 0.102

Release 1.0 read +0.410 and +0.315 at slow and +0.060 hold at fast
(flat-timing-4). Insertion delay is 2.159 to 2.429 ns at slow.

``make eco-verify`` passed: the lane latency of 3 cycles, a shift through all 20
chains of both netlists (chain 17 now 1,822 flip-flops), reset from X (621
checks) and idle over full standard-cell power of 13.4% (limit 15%).

``make eco-handoff`` built release 1.1's views and compared them with release
1.0's manifest: all ten partition views, the top's LEF, its two SDC files and
the macro list have release 1.0's digests, and the top's netlist and GDS differ.
Its bad case, a reference manifest with another LEF digest, fails as it must. On
the top's slow model every port budget holds; the correction input is the worst
at +1.463 ns (release 1.0: +1.464 ns).

Not checked
-----------

- The bench bounds the first sample of a ``CTRL`` write inside the bus transfer
  but cannot see the cycle in which the register block performs it, so the
  exact third sample is not tested.
- The reset of the two port-control registers does not show at the port, since
  the sums are zero during and after a sample reset.
