Reset tree of release 1.2
=========================

In release 1.1 the top's thinnest path was the raw reset port's 10 ns bound in
shift mode, +0.014 ns, through a chain of 22 repair buffers, weak ``buf_1``
cells at fanout 8 and a ``nor3_1`` with a 1.37 ns slew into
``u_terminal.term_done``. The synchronized reset was a deep load of its own
tree, so the synchronous reset's tree started 4.7 ns after the port.

Release 1.2 plans the distribution (specification, section Reset
distribution). The sample reset's two synchronizers stand at the east edge of
the spine at mid-height, the fabric reset's between its port and the bridge,
and every reset net has a tree built by place. ``make reset-tree`` reads the
trees of the routed top of commit bad79bb in shift mode at the slow corner with
the abstract stage's extraction:

.. code-block:: text

   reset_tree reset_sample_tree: root u_reset_sample.u_bypass/X, 3 levels (level:buffers 0:97 1:13 2:2), 772 sinks, fanout at most 8, largest delay 1.239 ns to u_terminal.corr_ready$_DFF_PN0_/RESET_B
   reset_tree reset_sample_sync_inv0_tree: root _17874_/Y, 2 levels (level:buffers 0:12 1:2), 93 sinks, fanout at most 8, largest delay 1.099 ns to _35020_/B1
   reset_tree reset_sample_sync_tree: root u_reset_sample_sync.u_bypass/X, 1 levels (level:buffers 0:6), 45 sinks, fanout at most 8, largest delay 1.003 ns to _19116_/B1
   reset_tree reset_fabric_tree: root u_reset_fabric.u_bypass/X, 1 levels (level:buffers 0:6), 46 sinks, fanout at most 8, largest delay 0.417 ns to u_bridge.fabric_rdata[12]$_DFFE_PN0P_/RESET_B
   reset_tree reset_fabric_port_tree: root input121/X, 1 levels (level:buffers 0:3), 21 sinks, fanout at most 7, largest delay 0.261 ns to u_ahb.write_q$_DFFE_PN0P_/RESET_B
   reset_tree: PASS

The sample reset's tree has 112 buffers for 772 sinks, the four partitions'
reset pins among them. The synchronous reset's root drives the second
synchronizer directly, and its inverter's tree adds 14 buffers. Its bad case
(``make reset-tree-bad``) holds the trees to a fanout of four and fails.

.. list-table:: Raw reset bounds, worst slack from each port (ns)
   :header-rows: 1

   * - mode, corner
     - ``rst_sample_n``
     - ``rst_fabric_n``
     - run
   * - shift, slow, release 1.1
     - +0.014
     -
     - signoff-8 (darwen_bem_eco)
   * - func, slow
     - +4.755
     - +7.107
     - flat timing, bad79bb
   * - shift, slow
     - +2.082
     - +7.052
     - flat timing (``make flat-timing-shift``), bad79bb
   * - shift, typ and fast
     - +5.178 and +6.909
     - +8.221 and +8.877
     - flat timing, bad79bb

Flat timing carries the bounds into the partitions, whose own reset buffering
takes 3.7 ns of the path to a lane register (+3.58 ns in shift at slow). The
thinnest shift path is not in a tree: it runs through the bridge's synchronizer
of the sample reset into the fabric domain and 4.6 ns of the bridge's
fabric-side logic, which the flow repairs only against the functional clocks.
It keeps 2.08 ns, so the 2.0 ns margin holds with little to spare, and the
margin is checked in flat timing at every corner of both modes
(``FLAT_RESET_MARGIN``; its bad case asks for 7.8 ns and fails).
