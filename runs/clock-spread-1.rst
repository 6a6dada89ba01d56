Sample-clock spread of release 1.4
===================================

Flat timing gives the skew over every ``clk_sample`` sink of the whole hierarchy
as 0.527 ns at the slow corner for release 1.4, against 0.255 ns for release 1.3
(limit 0.7). ``scripts/clock_spread.tcl`` reads the same flat design (both final
netlists, every partition copy with its extraction, one corner a session) and
groups the clock latency of each sink by level, by branch and by kind: ordinary
flops, gated flops, clock gates, SRAM clock pins, and the read-port registers
that hang on the skew buffers below each 512x32 SRAM. It counts the same 22,417
sinks as flat timing and gives the same skew and the same pair of sinks. Clock
gates are listed as a kind but left out of the skew, as in flat timing.

Almost all of the rise comes from the read-port groups, which sit early
against the rest of the tree. The flops alone spread 0.225 ns at slow, a little
less than release 1.3's 0.255 ns.

Cause
-----

Release 1.4's clock tree stage builds a balanced tree and then takes out the
tree buffers below each 512x32 SRAM's own buffer (14 at three banks of each
partition and at the plan RAM, 7 at the fourth bank). After that, the macro's
clock pin hangs directly on its own buffer and the 32 registers hang one
``sg13g2_buf_8`` below it. Their offset from the macro is close to plan
(+0.156 ns in the partitions, +0.167 ns at the plan RAM, against the 0.12 ns
that placement timed). But the whole group has lost the depth of the subtree
that was taken out. So at slow the macro's clock pin arrives 0.15 to 0.35 ns
ahead of the flops around it, and its registers 0.1 ns ahead. The bank that
lost only 7 buffers (lane 1, bank 1) is the least early, at 2.103 to 2.148 ns,
against 1.947 to 1.993 ns for lane 1, bank 0, which lost 14.

Nothing balances the group again after this. The tree builder's ``-max_skew``
(0.1 ns in the partition, 0.15 ns at the top) only bounds the tree it builds
itself, so its logs report 96 ps and 90 ps and cannot see the change. The
partition's timing model does carry the change. At slow, its clock pin's
``min_clock_tree_path`` is 0.97 ns against a ``max_clock_tree_path`` of
1.31 ns (first entries of the tables), where release 1.3 had 1.49 and 1.61 ns.

Two smaller parts have not changed since release 1.3. The top's flops arrive
0.08 ns later on average than the partition's flops (0.10 ns in release 1.3).
The top's own flops also spread 0.16 to 0.17 ns at slow, against its bound of
0.15 ns, because the tree builder predicted 90 ps plus 63 ps from routing.
Together these set the 0.225 ns spread of the flops.

.. code-block:: text

   skew over every sink                            0.527 ns
     latest   wave_done_q[0]$_DFF_PN0_/CLK (top, flop, 2.474)
     earliest u_carrier1/g_lane[1].u_lane.u_wave_fetch.g_bank[0].u_sram.u_macro/A_CLK (partition, SRAM clock pin, 1.947)
   skew read ports and SRAM clock pins aside       0.225 ns
   skew read-port groups moved to the flops (estimate)   0.309 ns
     latest   u_scheduler.plan_data_q[27]$_DFF_P_/CLK (top, read port, 2.558)
   offset of the read ports from their SRAM's clock pin (ns, 0.120 intended)
     top                                                32   0.152   0.167   0.177
     partition                                         512   0.153   0.156   0.160

The estimate moves each read-port SRAM's clock pin to the mean latency of the
flops of its level and moves its registers with it, at the offset they have
now. This is what a tree that kept each group at the balanced latency would
give. Even then, the plan RAM's registers become the latest sinks, so the
intended read-port skew accounts for up to 0.084 ns at slow. The remaining
0.218 ns comes from the groups being built early, and none of it is intended.

.. list-table:: Split of the skew over every sink (ns)
   :header-rows: 1

   * - part
     - release 1.3, slow
     - release 1.4, slow
     - release 1.3, typ
     - release 1.4, typ
   * - flops, top and partitions (read ports and SRAM clock pins aside)
     - 0.255
     - 0.225
     - 0.147
     - 0.120
   * - intended read-port skew (estimate less flops)
     -
     - 0.084
     -
     - 0.061
   * - read-port groups built early (whole less estimate)
     -
     - 0.218
     -
     - 0.117
   * - skew over every sink
     - 0.255
     - 0.527
     - 0.147
     - 0.298

Latency by level and kind
-------------------------

Every figure is the rise arrival at the sink's clock pin in ns (min, mean and
max) at the slow corner.

.. list-table::
   :header-rows: 1

   * - level, kind
     - release 1.3 sinks
     - release 1.3
     - release 1.4 sinks
     - release 1.4
   * - partition, flop
     - 1104
     - 2.341, 2.366, 2.406
     - 1104
     - 2.256, 2.300, 2.343
   * - partition, gated flop
     - 15828
     - 2.294, 2.373, 2.429
     - 15316
     - 2.249, 2.300, 2.352
   * - partition, read port
     -
     -
     - 512
     - 2.100, 2.205, 2.305
   * - partition, 512x32 clock pin
     - 16
     - 2.307, 2.344, 2.375
     - 16
     - 1.947, 2.049, 2.148
   * - partition, 64x64 clock pin
     - 4
     - 2.353, 2.362, 2.366
     - 4
     - 2.265, 2.286, 2.310
   * - partition, clock gate
     - 12
     - 1.191, 1.317, 1.554
     - 12
     - 1.231, 1.315, 1.463
   * - top, flop
     - 424
     - 2.403, 2.473, 2.549
     - 424
     - 2.312, 2.377, 2.474
   * - top, gated flop
     - 5038
     - 2.371, 2.474, 2.532
     - 5006
     - 2.290, 2.382, 2.460
   * - top, read port
     -
     -
     - 32
     - 2.171, 2.186, 2.196
   * - top, plan RAM clock pin
     - 1
     - 2.370
     - 1
     - 2.018
   * - top, terminal RAM clock pins
     - 2
     - 2.452 to 2.456
     - 2
     - 2.341
   * - top, clock gate
     - 11
     - 1.158, 1.686, 1.887
     - 11
     - 0.920, 1.583, 1.761

The four partition copies differ by at most 0.045 ns, as their clock pins do
(0.898 to 0.921 ns at slow). In release 1.4, each copy's own tree adds 1.05 to
1.41 ns, against 1.61 to 1.74 ns in release 1.3. The top's tree feeds each copy
about 0.2 ns later to make up for this. Of the top's branches, the scheduler's
gated branch under ``clkbuf_2_2_0__00453_`` holds the plan RAM and its
registers. Without them, its sinks lie within 2.29 to 2.36 ns at slow. The other
top branches lie within 2.31 to 2.47 ns. Every table, for both corners, is in
the logs named below.

Fix for a new layout
--------------------

The unintended part should be removed where it is made: in ``build_read_skew``
(``flow/common.tcl``), which both levels run at the clock tree stage.

1. Before it takes out a group's subtree, it should record the group's balanced
   latency, which is the mean clock arrival at the group's registers with the
   tree as built. Once the skew buffers are in, it should insert buffers of
   ``sram_clock_buffer``'s kind in front of the SRAM's own buffer
   (``insert_buffer -load_pins`` on that buffer's input, held with
   ``set_dont_touch``). It should keep adding them until the macro's clock pin
   is within half of ``cts_max_skew`` of that latency, and it should print the
   count of buffers and the final lead for each group. This moves the macro and
   its registers later together and leaves their offset as it is. By the
   estimate above, the flat skew would fall to about 0.31 ns at slow and
   0.18 ns at typ. The registers then launch about 0.1 ns later into the lane,
   and the paths into the macro gain setup and lose hold. The setup and hold
   repairs that follow in ``flow/cts.tcl`` time the moved groups.
2. ``cts_figures`` of each level should also report, as a stage figure, the
   largest lead of a read-port SRAM's clock pin over the mean latency of its
   level's flops, with a warning above ``cts_max_skew``. Then the clock tree
   stage shows a group built early without a flat run.
3. The top's ``cts_max_skew`` should be 0.1 ns, the partition's value, for the
   one-lane top. The top's flops spread 0.16 to 0.17 ns at slow under 0.15 ns,
   and this sets the flops' floor. This step is untried, and it gains at most
   0.06 ns.
4. ``cts_buffer_distance`` (100) in the top's settings is read by no script.
   It should either be passed to ``clock_tree_synthesis`` as
   ``-distance_between_buffers`` or removed, so that the derivative does not
   inherit a setting that does nothing.

The read-port offset at slow (+0.156 ns, +0.177 ns at worst at the plan RAM,
where the local limit is 0.2 ns) is above the 0.12 ns that placement times.
This run leaves it as it is, because the bank read needs the setup.

The fix in the one-lane derivative
----------------------------------

The derivative's clock tree stage takes the first point above and one more
step at the top. ``build_read_skew`` records each group's balanced latency and
puts ``sg13g2_buf_8`` cells in front of the SRAM's own buffer until its clock
pin is within half of ``cts_max_skew`` of it (``read_skew_rebalance``, set only
in the derivative's settings, so that release 1.4's layouts stay as they are).
Each bank took two buffers and the plan RAM three:

.. code-block:: text

   g_lane\[0\].u_lane.u_wave_fetch.g_bank\[0\].u_sram.u_macro: 2 balance buffers, clock pin at 1.476 ns against 1.460 ns balanced
   g_lane\[0\].u_lane.u_wave_fetch.g_bank\[1\].u_sram.u_macro: 2 balance buffers, clock pin at 1.477 ns against 1.444 ns balanced
   u_plan_ram.u_macro: 3 balance buffers, clock pin at 2.107 ns against 2.129 ns balanced

With the groups balanced, the partitions' registers still arrived about
0.15 ns ahead of the top's, because the tree builder lines up a partition's
latest register with the top's earliest. The derivative's top therefore also
puts a buffer in front of each partition's clock pin until the middle of the
partition's insertion delay (from its slow model, 1.419 ns) meets the mean
latency of the top's own registers, within half of ``cts_max_skew``. One
buffer a copy was enough.

.. list-table:: Flat sample-clock skew of the one-lane derivative (ns)
   :header-rows: 1

   * - layout
     - slow
     - typ
   * - groups as release 1.4 builds them
     - (not run)
     -
   * - groups balanced
     - 0.385
     -
   * - groups balanced, partition clock pins balanced
     - 0.298
     - 0.204

In the last layout the flops alone spread 0.247 ns at slow, the top 0.223 ns
and the partition 0.204 ns, and the latest sink is a plan RAM read-port
register (2.324 ns) against a partition flop (2.026 ns). The rest of the
spread is the intended read-port skew and the top tree's own spread under its
0.15 ns bound. The third and fourth points above were not taken. These runs
used ``scripts/clock_spread.tcl`` with the same settings as the make rule, on
the derivative's final layouts of commit 44043ca's flow.

Runs
----

``make clock-spread`` runs the report on a product's final layouts at one corner
(``SPREAD_CORNER``, slow by default), and ``make clock-spread-bad`` runs its two
bad cases: the small case of ``tests/cases/clock_spread_*.v`` with its
parasitics missing, and the same case as it is, where the register
``u_wave_fetch.bank_word[2]`` is clocked from the gated net and not from its
skew buffer. Both must fail, and did. Both targets are among each product's own
checks in ``make signoff``.

Release 1.4's figures come from its clean clone's build of commit ffb068f
(``BUILD=/var/cache/darwen-bem/release14/main/build``) and release 1.3's from
its rebuild at c6259ee, whose top is the layout of its metal-only change
(``build/eco/darwen_bem``, with ``SPREAD_READ_REGISTERS=none``, since it has no
read-port registers), at the slow and typical corners. Release 1.3's figures
match its flat timing logs (0.255 ns at slow, 0.147 ns at typ, with the same
pair of sinks). Both releases were timed with the current
``darwen_bem.func.sdc``, which sets ``clk_sample`` at 7.142 ns and moves no
latency. The derivative's figures come from ``make clock-spread
PRODUCT=one_lane`` on its final layouts.

Not run: the fast corner and the kit's cell library for this report (flat
timing covers both for the skew limit), and the third and fourth points of the
fix above.
