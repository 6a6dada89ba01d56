Flat timing at three corners, with both cell library revisions
==============================================================

Flat timing had read the slow corner only, so hold across the partition edge at
the fast corner was seen only through the partition's timing model. It now runs
each corner in a session of its own (slow, typical, fast), with the cell and
SRAM Liberty of that corner and each level's extraction for it, and repeats slow
and fast with the kit's later cell library. ``make flat-timing`` and ``make
flat-timing-kit-lib`` each take under half a minute.

Three findings came out of it, and each was fixed at its cause.

The model was optimistic at the fast corner
-------------------------------------------

On the layout of 88eee12, sign-off's top run saw the worst path out of a
partition through ``bem_carrier_fast.lib`` with 13 ps more hold slack than the
same path timed flat (``u_carrier0/wave_done`` to ``wave_done_q[0]``: model
+0.159 ns, flat +0.146 ns). Over the 200 worst paths out of the partition the
model was 12 to 36 ps better than flat. Paths into the partition differed both
ways by up to 32 ps. The timing model had been written from the router's
nominal extraction at every corner, while sign-off and flat timing load 0.88
times that capacitance at the fast corner. Timed flat with the partition's
nominal SPEF, the paths gave the model's figures exactly, so the top's tree
latency to the partition pins was not the cause. No hold failed, but the model
was not true to its corner.

The abstract stage now writes each corner's SPEF with the capacitance unit at
1.12 pF (slow), 1 pF (typical) or 0.88 pF (fast), as sign-off scales the same
one-corner extraction rules, and writes the timing model from it (commit
2018835). On the new layout the top, timed through ``bem_carrier_fast.lib``,
reads +0.148 ns on the same path out of the partition against +0.147 ns flat,
and +0.189 ns at ``u_carrier0/desc_lane[1]`` against +0.191 ns flat into the
register behind it: model and flat now agree within 2 ps at the worst
boundary paths.

Via resistance was a tenth of the LEF's
---------------------------------------

With its own extraction in place of sign-off's, the flat slow setup slack fell
by about 0.1 ns. The extracted resistance summed over the partition's nets was
1.19 Mohm against sign-off's 6.11 Mohm: the platform's RC script, which the
stages source for their estimates, leaves a via resistance of 2 ohm in the
database where the technology LEF gives 20 (Cont 22, TopVia1 4, TopVia2 2.2).
Extraction now sets the LEF's values first, and the sum is 6.08 Mohm. The
router's extractor still gives 4.6% more capacitance than sign-off's on the
same layout (223.1 against 213.4 pF over the partition's nets), so flat timing
is slightly pessimistic against sign-off.

The later cell library missed setup in the partition
----------------------------------------------------

With the kit's own cell library (a later revision than the platform's copy that
the flow and sign-off read), the Farrow path ``mu_stage[31]`` to
``g_component[1].h2[17]`` of lane 1 failed setup at the slow corner by 0.049 ns
in all four partitions. The later revision gives many cell inputs a range of
capacitance, and late paths are loaded with the top of it (``xnor2_1`` A up to
21% more, ``o21ai_1`` A2 14%, ``a22oi_1`` B1 13%). The next path had +0.069 ns.

The partition's new ECO stage (``flow/eco.tcl``) reads its routed database with
the kit's library, sizes cells up until every path has 0.05 ns, and routes the
touched nets again. It resized one cell and rerouted two nets, with no router
violation or antenna:

::

   eco: worst setup slack -0.050 ns with /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
   eco: 1 cells resized or moved, 2 nets routed again
   eco: worst setup slack 0.069 ns after, 0 router violations, 0 antenna nets

Results
-------

On the layout of commit 2018835 (run flat-timing-4), all 22,412 sample-clock
sinks of both levels, figures in ns:

.. list-table::
   :header-rows: 1

   * - corner, library
     - setup
     - hold, ``clk_sample``
     - hold, ``clk_fabric``
     - insertion
     - skew
     - SRAM local skew
   * - slow, platform
     - +0.410
     - +0.315
     - +0.874
     - 2.158 to 2.417
     - 0.260
     - 0.066
   * - typical, platform
     - +2.255
     - +0.172
     - +0.352
     - 1.369 to 1.526
     - 0.157
     - 0.041
   * - fast, platform
     - +2.802
     - +0.089
     - +0.060
     - 0.911 to 1.011
     - 0.100
     - 0.026
   * - slow, kit revision
     - +0.069
     - +0.264
     - +0.845
     - 2.182 to 2.444
     - 0.262
     - 0.068
   * - fast, kit revision
     - +2.777
     - +0.054
     - +0.046
     - 0.925 to 1.028
     - 0.102
     - 0.027

The limits are 5.1 ns of insertion, 0.7 ns of skew and 0.2 ns of SRAM local
skew. The worst hold paths across the partition edge at the fast corner are
``part_desc_lane[1]`` into ``u_carrier0/desc_lane_q[1]`` (+0.191 ns) and
``u_carrier0/wave_done`` out to ``wave_done_q[0]`` (+0.147 ns).

Before and after, slow corner setup and fast corner hold:

.. list-table::
   :header-rows: 1

   * - figure
     - 88eee12, old flat script
     - 2018835
   * - setup, slow, platform
     - +0.453 (nominal extraction)
     - +0.410
   * - setup, slow, kit revision
     - +0.089 (nominal extraction)
     - +0.069 (after the ECO; -0.049 before)
   * - hold, fast, platform
     - not timed flat
     - +0.060
   * - hold, fast, kit revision
     - not timed
     - +0.046

Bad cases
---------

``make flat-timing-bad`` holds the layout to limits it cannot meet (insertion
1 ns, skew 0.05 ns, local skew 0.001 ns), names a partition SPEF that does not
exist at the fast corner, and times a small case whose partition clocks a
register 2.2 ns late at the fast corner. All three fail, as they must.
