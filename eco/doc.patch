diff -ru da/doc/interface.rst db/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -237,7 +237,10 @@
      - ``CTRL``
      - RW
      - 0
-     - 0 ``RUN`` (walk enable); 5:4 ``SHIFT``, combiner shift
+     - 0 ``RUN`` (walk enable); 5:4 ``SHIFT``, combiner shift; 8 ``SWAP_IQ``,
+       I and Q exchanged at the DAC port; 9 ``INVERT_Q``, Q negated at the DAC
+       port, ahead of the exchange (both release 1.1; reserved and read as zero
+       in release 1.0)
    * - 0x004
      - ``STATUS``
      - RO
diff -ru da/doc/specification.rst db/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -14,6 +14,11 @@
 interface description (*Darwen-BEM interface*). Review results are kept in
 *Darwen-BEM design review*.
 
+Release 1.1 adds two controls at the DAC port, ``CTRL.SWAP_IQ`` and
+``CTRL.INVERT_Q`` (section Combiner). With both at zero, their reset value, the
+port carries release 1.0's stream. Nothing else changes: ``dac_valid``, the
+latencies and the stream rate are release 1.0's.
+
 Overview
 --------
 
@@ -448,6 +453,39 @@
 alike for Q. ``dac_valid`` is high in every cycle outside the sample reset, so
 the stream carries one sample per cycle, 1,000 samples per 1,000 cycles.
 
+Release 1.1 adds two controls after the saturation, for DAC boards whose I and Q
+are wired crossed or whose upconverter inverts the spectrum. With ``i`` and
+``q`` the saturated sums above:
+
+- ``CTRL.INVERT_Q`` (bit 9) applies first and negates Q:
+  ``q' = sat16(-q)``, so that -32768 gives +32767; with the bit clear ``q' = q``.
+- ``CTRL.SWAP_IQ`` (bit 8) applies second: with it set ``dac_i = q'`` and
+  ``dac_q = i``; with it clear ``dac_i = i`` and ``dac_q = q'``.
+
+So with both bits set, ``dac_i`` carries the negated Q and ``dac_q`` carries I.
+With both clear the port carries release 1.0's stream.
+
+A ``CTRL`` write changes ``SHIFT``, ``SWAP_IQ`` and ``INVERT_Q`` together at one
+sample. If ``bem_regs`` performs the write in sample cycle t (its strobe from the
+bridge), the register holds the new value from cycle t+1, the saturated sums are
+formed with the new ``SHIFT`` at the edge that ends cycle t+1, and the DAC port
+register applies the new ``SWAP_IQ`` and ``INVERT_Q`` to the sample that it takes
+at the edge that ends cycle t+2. The samples on ``dac_i`` and ``dac_q`` up to cycle t+2 carry the old
+setting and those from cycle t+3 on carry the new one, each sample wholly the
+old or wholly the new. The controls are held in a register of the port's
+free-running branch, one cycle behind ``CTRL``, so that a change while the
+combiner's gate is closed is taken as well.
+
+Each reset alone acts on the two bits as on the rest of ``CTRL``:
+``rst_sample_n`` clears them (and ``dac_*`` read zero while it is low);
+``rst_fabric_n`` leaves them as they are, and a ``CTRL`` write that had crossed
+the bridge when it arrived is performed whole, with its ``SHIFT``, ``SWAP_IQ``
+and ``INVERT_Q``, or not at all. A write in the first accesses after either reset
+follows the rows of the reset table below.
+
+``dac_valid``, the start latency (24 cycles), the fetch latency (3 cycles) and
+the stream rate (1,000 samples per 1,000 cycles) are unchanged by either bit.
+
 Latency
 -------
 
@@ -564,8 +602,10 @@
 
 Each lane sits behind its own clock gate at its root, enabled while a
 descriptor waits for it, a burst plays, valid samples remain in its pipeline, a
-waveform write waits in its buffers, or the sample reset is asserted. The
-scheduler, terminal unit and combiner have gates of their own. The partition's
+waveform write waits in its buffers, or the sample reset is asserted. Once
+none of these holds, the lane's gate enable is low within four cycles, and it
+stays low while none holds. The scheduler, terminal unit and combiner have gates
+of their own, each held open in every cycle of the reset that its enable names. The partition's
 port registers are on its ungated branch. Clock gates are ``sg13g2_slgcp_1`` with
 the test enable on ``scan_en``.
 
