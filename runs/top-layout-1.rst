Top layout 1: spine width, terminal SRAM column, antennas
=========================================================

The top ran from its synthesized netlist of commit 5c630a3 with the partition's
abstract and timing views of partition layout 2, stage by stage with three
threads.

Three things decided this run:

- The 460 um spine gave a 7.10 mm2 die with the enlarged partitions. The top's
  settings now narrow the spine only as far as the area needs: 414.24 um, die
  2,611.68 x 2,672.46 um (6.98 mm2), channels 39.06 um.
- Global routing first overflowed in 260 gcells in the column between the two
  terminal SRAMs, where both 64-bit data buses run north to south. Keeping less
  routing capacity in reserve on the vertical layers (Metal2 0.45, Metal4 and
  TopMetal1 0.1) and keeping cells out of the channels took overflow to 0.
- Detailed routing left 240 antenna violations on long spine nets (ratios 215
  to 305 against 200) and one Metal2 spacing violation at an upright terminal
  SRAM's pin edge. Diodes on the port nets took an earlier 261 to about 210.
  The route stage repairs antennas only before detailed routing, which is the
  next fix.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (ns)
     - hold (ns)
     - overflow
     - DRC
     - antenna
   * - place
     - +0.553
     - 
     - 
     - 
     - 
   * - cts
     - +0.517
     - +0.100
     - 
     - 
     - 
   * - route and final
     - +0.568
     - +0.001
     - 0
     - 1
     - 240

Flat timing of the whole hierarchy at the slow corner (scripts/flat_timing.tcl)
gave setup +0.211 ns, hold +0.008 ns, insertion delay 1.94 to 2.28 ns (limit
5.1), skew over every sample-clock sink 0.338 ns (limit 0.7), top SRAM local
skew 0.054 to 0.085 ns, partition banks up to 0.174 ns, and the partition's
descriptor queue 0.201 ns, which misses the 0.2 ns limit because the queue's
read data reaches its head registers through logic that the partition's tree
hook does not group.

Not run: sign-off, IR drop, DRC and LVS decks.
