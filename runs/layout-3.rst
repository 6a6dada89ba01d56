Layout 3: both levels rebuilt after the closure fixes
=====================================================

Both levels were rebuilt with ``make layout THREADS=4`` from the RTL of commit
c04427e (queue clock gate; commit 9142de4 changed only assertions and gave the
same netlists) with the flow of commit 8bcc0d3. The GDS of the top was streamed
again with the fix of commit ea0eb63, which had placed the three mirrored
partitions on top of u_carrier0 in the first top GDS.

Causes and fixes that this run confirms:

- Antennas at the top (240 in top layout 1): the route stage now repairs
  antennas after detailed routing and routes again. Both levels came out of
  their first detailed route with 0 antenna violations, so the loop was not
  needed here; on the old top database one round took 240 to 0.
- The Metal2 spacing violation beside an upright terminal SRAM: its pin edge
  sat 0.26 um short of the first Metal2 track, so a via on that track came
  within 0.19 um of the next pin (rule 0.21 um). Upright SRAMs now have their
  pin edge on a track. The top's route stage fell from 1,289 s to 75 s.
- Local skew at the partition's queue (0.201 ns flat): the tree hook now traces
  each SRAM's output registers through logic and clock gates and hangs them
  with the SRAM's clock pin under one buffer, with the tree's skew bound at
  0.1 ns.
- Hold into SRAMs lost about 0.1 ns between estimate and extraction, so SRAM
  clock pins get 0.1 ns of extra hold uncertainty during hold repair.

.. list-table::
   :header-rows: 1

   * - level, stage
     - worst setup slack (ns)
     - hold (ns)
     - overflow
     - DRC
     - antenna
     - utilization
   * - ``bem_carrier`` route
     - +0.523
     - +0.108
     - 0
     - 0
     - 0
     - 61.8%
   * - ``bem_carrier`` final
     - +0.453
     - +0.111
     - 0
     - 0
     - 
     - 61.8%
   * - ``darwen_bem`` route
     - +0.556
     - +0.102
     - 0
     - 0
     - 0
     - 63.9%
   * - ``darwen_bem`` final
     - +0.554
     - +0.071
     - 0
     - 0
     - 
     - 63.9%

The top's utilization is the flow's own count (4 um halos); no target is set
for the top.

Flat timing of the whole hierarchy at the slow corner (scripts/flat_timing.tcl,
every partition copy with its parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - top layout 1
     - layout 3
     - limit
   * - setup slack
     - +0.211 ns
     - +0.089 ns
     - 
   * - hold slack
     - +0.008 ns
     - +0.225 ns
     - 
   * - insertion delay, clk_sample to every sink
     - 1.94 to 2.28 ns
     - 2.135 to 2.397 ns
     - 5.1 ns
   * - skew over every sample-clock sink
     - 0.338 ns
     - 0.263 ns
     - 0.7 ns
   * - worst SRAM local skew
     - 0.201 ns (queue)
     - 0.082 ns
     - 0.2 ns

Flat setup slack is thin. Its worst path lies inside a partition (Farrow
fraction to ``h2``), which reads +0.45 ns in the partition's own report. The
flat script reads the kit's slow Liberty while the flow reads the platform's
copy, and the 0.35 ns gap between the two has not been explained yet.

The floorplan check passed at both levels (21 and 14 items), and the channel
and pin-side check passed with both channels at 39.06 um and the spine at
414.24 um.
