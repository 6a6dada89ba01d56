One-lane derivative: trial, layouts and closure
================================================

The derivative was synthesized and placed at 7.142 ns on a trial outline, and
the trial became the final floorplan. Four layouts followed at the top and two
in the partition. Each layout is a full run of the flow from the synthesized
netlist, at four threads, between about one and two minutes a level.

Trial
-----

Synthesis gave 16,809 standard cells for the partition (estimate about 16,900)
and 22,696 for the top's own cells (about 23,000). The partition was placed on
the architecture's estimate of about 800 x 965 um, laid on the grids as
804.48 x 965.16 um, and the top on two such partitions, a 600 um spine and the
channel (2,208.96 x 1,969.38 um). ``make path-survey-LEVEL SURVEY_STAGE=4_place``
read the placed databases at the slow corner with ideal clocks, with the
platform's cell library and with the kit's:

.. code-block:: text

   bem_carrier_one_lane: 64 endpoints below 0, 68 below 0.3, worst -0.051 ns (both libraries)
     path -0.051 g_bank[0].u_sram.u_macro/A_DOUT[14] bank_word[14]$_DFF_P_/D
   darwen_bem_one_lane: 32 endpoints below 0, 32 below 0.3, worst -0.043 ns (both libraries)

Every endpoint below 0 is a 512x32 read into its output registers, as in release
1.4, where the skew built in the clock tree stage closes them. The partition
placed at 61.6%, within 0.4 points of the 62% target, so the outline was kept.
The idle ratio was measured on the trial's routed layouts once the derivative's
workload existed: 12.1% against the 15% bar, so no idle power was taken out.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - result
   * - 1
     - trial floorplan, release 1.4's flow
     - partition routed clean, setup +0.063 ns, hold +0.099 ns (flow
       reports); the top's router stopped on 3 Metal2 spacing markers at
       x = 1,023.7 um and 19 unsolved windows
   * - 2
     - the west terminal RAM (R90) placed so that its pin edge, not its west
       edge, lies on the 0.48 um grid, as release 1.4 places its own
     - top routed clean, setup +0.080 ns, hold +0.077 ns
   * - 3
     - each 512x32 group brought back to the balanced latency after the skew
       is built (two buffers at each bank, three at the plan RAM)
     - flat skew 0.385 ns at slow; partition flops 0.13 ns ahead of the top's
   * - 4
     - one buffer in front of each partition's clock pin, to the top's mean
       register latency less the partition's middle insertion (1.419 ns)
     - flat skew 0.298 ns; flat slow setup +0.064 ns with the platform library,
       -0.077 ns with the kit's
   * - 5
     - an ECO stage at the top that sizes cells with the kit's library, as the
       partition's does (four cells resized, nine nets routed again)
     - flat slow setup +0.061 ns with the kit's library, every flat figure
       within its limit

The markers of layout 1 sat beside the terminal RAM's pins. The override of the
terminal RAMs' place had snapped the macro's west edge to the site grid, which
left its east pin edge 0.22 um off a Metal2 track, so the router could not keep
the spacing to the pins' neighbours. Layout 2 snaps the pin edge, as release
1.4's floorplan does.

The kit library's miss in layout 4 is a path inside the terminal unit, from
``u_terminal.other_addr[1]`` to ``u_terminal.ram_din0[14]``. The terminal RAMs
now stand in the middle of the spine, so the unit's logic spreads over both
sides of the column between them, and the later library gives a weak
``sg13g2_a21oi_1`` on the path 0.98 ns. The ECO stage of the partition, which
sizes cells on the routed database with that library, was added to the top.

.. list-table:: Flat timing of the final layouts (make flat-timing, flat-timing-kit-lib, flat-timing-shift with PRODUCT=one_lane)
   :header-rows: 1

   * - figure
     - limit
     - result
   * - slow setup, platform and kit libraries
     - at least 0
     - +0.064, +0.061 ns
   * - fast hold, platform and kit libraries
     - at least 0
     - +0.053, +0.025 ns
   * - skew, insertion at slow
     - 0.7 and 5.1 ns
     - 0.298 ns, 2.026 to 2.324 ns
   * - local skew at each SRAM, slow, typical and fast
     - 0.2 ns
     - 0.175, 0.109 and 0.072 ns (plan RAM)
   * - raw reset bounds at slow, ``func`` and ``shift``
     - at least 2.0 ns
     - +5.742, +3.705 ns

Not run: a layout with the terminal RAMs at release 1.4's places (the
floorplan check's bad case stands for it), a tighter bound on the top's own
tree, and any layout at other thread counts.
