Flat timing: the 0.35 ns gap explained
======================================

Layout 3's flat timing read +0.089 ns of setup slack while the partition's own
report read +0.453 ns on the same worst path (Farrow fraction to ``h2``). The
flat script read the kit's standard-cell Liberty, while the flow and sign-off
read the flow platform's copy. The two are different revisions (0.1.3 in the
platform, 0.1.4 in the kit), and the later one is slower on this path. Sign-off's
own timing script names the platform copy.

``scripts/flat_timing.tcl`` now reads the platform copy and the macro views in
the order the flow uses (commit a82e634), and ``make flat-timing`` runs it on the
final netlists with every partition copy's parasitics. Both libraries were run
on layout 3:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - platform Liberty (0.1.3)
     - kit Liberty (0.1.4)
     - limit
   * - setup slack
     - +0.453 ns
     - +0.089 ns
     - 
   * - hold slack
     - +0.292 ns
     - +0.225 ns
     - 
   * - insertion delay, ``clk_sample`` to every sink
     - 2.113 to 2.371 ns
     - 2.135 to 2.397 ns
     - 5.1 ns
   * - skew over 22,412 sample-clock sinks
     - 0.259 ns
     - 0.263 ns
     - 0.7 ns
   * - worst SRAM local skew (``u_plan_ram``)
     - 0.080 ns
     - 0.082 ns
     - 0.2 ns

The flat setup slack now equals the partition's report. ``make flat-timing-bad``
holds the same layout to a 1.0 ns insertion limit, a 0.05 ns skew limit and a
0.001 ns local-skew limit, and failed on all three, as it must. The integration
notes give both figures, since a chip may be timed with either revision.
