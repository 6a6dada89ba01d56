Hand-off views of both levels
=============================

``make handoff THREADS=4`` on the layout of commit 2018835 built every view into
``build/handoff`` in 25 seconds (the top's ``abstract`` stage, three corners in
sessions of their own, took about a minute more in ``make layout``). The
manifest lists 25 files with level, corner, view, commit and digest.

.. list-table::
   :header-rows: 1

   * - check, in ``make handoff``
     - result
   * - GDS merge of the top, partitions and SRAMs, withdrawn macros
     - ``merge: PASS``, no withdrawn macro
   * - top LEF against its final DEF
     - ``PASS darwen_bem abstract: 293 pins, as in the layout``
   * - TopMetal2 keep-outs under the top LEF's obstruction
     - ``PASS ... all 166 TopMetal2 keep-outs lie under its OBS (0 reach past the outline)``
   * - partition LEF against its final DEF
     - ``PASS bem_carrier abstract: 222 pins, as in the layout``
   * - SDC of each level and mode resolved on the routed database
     - 438 port delays from a reference register in each partition SDC, 570 in
       each top SDC, none naming the sign-off procedure file
   * - port budgets on the top's slow model
     - ``PASS model_timing: every port budget met on darwen_bem_slow.lib``

The keep-out check failed on the first top LEF: the northmost strap ends
0.23 um inside the outline, its keep-out reached 4.77 um beyond the north edge,
and the abstract writer, which fills each used layer to the layout's bounding
box, carried that overhang onto every layer. The keep-outs are now clipped to
the outline (``flow/darwen_bem/route.tcl``), and the LEF stays inside it.

Port budgets on the top's slow model
------------------------------------

``scripts/model_timing.tcl`` reads ``darwen_bem_slow.lib`` alone, as a chip team
would, in a one-cell wrapper with the specification's clocks, uncertainties,
driver and load. The model's arcs start at the clock pins, so each input delay
is the budget plus the mean arrival at the top's registers
(``darwen_bem_slow_arrival.txt``: ``clk_sample`` 2.238 ns, ``clk_fabric``
0.543 ns) and each output delay the budget minus it.

::

   interface clock       ports  max_ns arrival  setup_ns   hold_ns
   corr_in   clk_sample     65   3.900   2.238     1.464     0.854
   corr_out  clk_sample      1   3.900   2.238     1.628     1.838
   ncr_in    clk_sample     33   3.100   2.238      1.99     0.504
   dac_out   clk_sample     33   3.500   2.238     2.628     0.926
   ahb_in    clk_fabric     79   8.000   0.543     3.685      0.92
   ahb_out   clk_fabric     34   8.000   0.543     5.723     0.989

On the earlier layout the correction input read 1.582 ns on the model and
1.586 ns on the full database, so the model keeps the port paths within a few
picoseconds.

Bad cases
---------

All fail, as they must:

- ``make model-timing-bad``: the DAC stream left only 1 ns after the mean arrival
  (``FAIL dac_out: setup slack -0.480 ns``), a budget group naming a port the top
  lacks (``FAIL ncr_strobe: port ncr_strobe matches nothing``), and a missing
  model (``FAIL model_timing: no file ...``).
- ``make check-abstract-bad``: a LEF without one pin and with a keep-out past the
  outline left uncovered.
- ``make resolve-sdc-bad``: constraints whose port delays count from no register.

Not checked
-----------

The typical and fast top models were written and listed, but the port budgets
were timed on the slow model alone, as the specification states them at slow.
