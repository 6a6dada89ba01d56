Closing both levels at 140 MHz
==============================

The survey (runs/survey-1.rst) left two kinds of misses: the 512x32 reads, which
no logic change can shorten, and logic paths that synthesis had built just fast
enough for the period. Four layouts of both levels led to the one that closed.
All ran at ``THREADS=4`` from the RTL of release 1.3; the partition was laid
out first and the top read its views. The figures are the flow's own reports
and ``scripts/path_survey.tcl`` on the final database with the extracted slow
parasitics, except where sign-off or flat timing is named.

Synthesis margin
----------------

Synthesis maps with the kit's cell library. Building the sample clock's logic
inside the period costs nothing at placement, so the period of synthesis alone
was tried at 6.6 and 6.2 ns first and then set as 0.775 ns of setup
uncertainty in ``constraints/LEVEL.synth.sdc`` (the same as 6.6 ns).

.. list-table:: Placed slack with the kit's library, partition and top (ns)
   :header-rows: 1

   * - class
     - no margin (survey)
     - 6.2 ns
     - 0.54 ns margin
   * - Farrow multiplies
     - -0.049
     - +0.151
     - +0.323
   * - mixer
     - +0.035
     - +0.104
     - +0.395
   * - gain
     - +0.125
     -
     - +0.480
   * - descriptor queue
     - +0.061
     - +0.173
     - +0.113
   * - top scheduler, terminal table, time base
     - +0.149, +0.178, +0.180
     -
     - +0.320, +0.439, +0.436
   * - partition utilization at placement
     - 60.0%
     - 60.2%
     - 60.0%

The read ports
--------------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - bank read, platform and kit library
     - local skew
     - what failed
   * - 1
     - a buffer in front of the registers on each leaf net after the tree
     - -0.047, -0.051 ns
     - 0.215 ns (flow)
     - the registers hung on several leaves, so the buffer came on top of
       their spread, and 0.11 ns of skew was not enough against a 0.33 ns
       setup
   * - 2
     - skew buffers before the tree, and ``sg13g2_sdfbbp_1`` for the registers
     - -0.034 ns
     - 0.072 ns
     - the tree builder balanced the skew buffers away by putting a buffer in
       front of the macro's clock pin; the setup fell from 0.326 to 0.212 ns
   * - 3
     - the registers' clock latency built as skew by the router's own option,
       0.15 ns, then 0.12 ns
     - +0.119 and +0.115 ns at 0.15 ns; +0.094 and +0.090 ns at 0.12 ns
     - 0.203 and 0.176 ns (flow); 0.197 ns flat at the plan RAM, 0.199 ns
       with the kit's library
     - see below
   * - 4
     - a balanced tree; after it, the tree's buffers below each macro's own
       buffer are taken out and the 32 registers hang on four
       ``sg13g2_buf_8``; placement times 0.12 ns of latency
     - sign-off +0.063 ns (partition), +0.081 ns (top)
     - 0.160 ns at the banks, 0.177 ns at the plan RAM (flat, slow)
     - nothing

Attempt 3 met every timing target, and three checks found what it broke. The
scan stitcher knew only the plain scan flip-flops, so the 128 bank registers of
each partition and the 32 at the plan RAM were left off the chains with open
scan inputs. The scan tracer of ``make verify`` failed on it ("4233 scan flops,
4105 on chains") while ``check-floorplan`` passed, because it counted the flops
by the same list; it now counts every flop with a scan data pin and fails on
that layout ("holding 4105 of 4233 scan flops"). The placement reports still
timed the reads without the skew (-0.050 ns). And to build the skew the tree
builder sized the tree up (71 ``buf_16`` and 213 ``buf_8`` in the partition,
against 25 and 65), so a partition's idle clock power rose from 1.02 to
1.42 mW and the whole design's idle over full load to 10.5%.

Attempt 4 takes the skew out of the tree builder's hands. Its tree is balanced
as in release 1.3, and the skew is one ``sg13g2_buf_8`` with eight registers,
the same for each group, so the spread at a macro is 0.163 to 0.168 ns in the
flow. The router's latency option is no longer used, and the clock tree's idle
power is 1.02 mW again.

.. code-block:: text

   bem_carrier 5_cts: setup_wns_ns 0.000 hold_worst_slack_ns 0.119 utilization_pct 61.7 sram_local_skew_ns 0.168
   darwen_bem  5_cts: setup_wns_ns 0.000 hold_worst_slack_ns 0.100 utilization_pct 65.2 sram_local_skew_ns 0.180
   g_lane\[0\].u_lane.u_wave_fetch.g_bank\[0\].u_sram.u_macro: 14 tree buffers taken out, 32 output registers behind 4 skew buffers
   u_plan_ram.u_macro: 14 tree buffers taken out, 32 output registers behind 4 skew buffers

Results of layout 4
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - sign-off setup, hold (``--only slack,electrical``)
     - +0.063, +0.032 ns
     - +0.081, +0.073 ns
   * - utilization at placement
     - 60.0%
     - 62.1% of the free area
   * - placement, clock tree, final setup in the flow
     - 0.000, 0.000, 0.000 ns
     - 0.000, 0.000, 0.000 ns

.. list-table:: Flat timing of the whole hierarchy
   :header-rows: 1

   * - figure
     - platform library
     - kit library
   * - setup, slow
     - +0.063 ns
     - +0.051 ns
   * - hold, fast
     - +0.071 ns
     - +0.057 ns
   * - skew, insertion, local skew at an SRAM (slow)
     - 0.527 ns, 1.947 to 2.474 ns, 0.177 ns
     - 0.524 ns, 1.969 to 2.493 ns
   * - raw reset bounds, ``func`` and ``shift`` (slow)
     - +5.523 and +2.485 ns
     -

``make verify`` passed on layout 4: scan shift through all 20 chains, reset from
X and power. Power by the activity of the idle and workload runs, at the typical
corner: the top's own idle 6.36 mW, the whole design 19.05 mW idle and
196.66 mW at full load, 9.7% idle over full. The flat skew of 0.527 ns is twice
release 1.3's 0.255 ns and stays within the 0.7 ns limit; where the spread comes
from was not analysed.

Not run on layouts 1 to 3: sign-off beyond slack and electrical, equivalence,
DRC and LVS.
