# darwen_bem_one_lane layout settings: release 1.4's top settings around the one-lane
# partitions (specification, section One-lane derivative)
set ::top(carrier_cell) bem_carrier_one_lane

# Floorplan
# The spine keeps release 1.4's units and is 600 um wide, so that the two terminal SRAMs
# stand clear of both pairs of partitions. The die target stays under the 4.5 mm2 limit.
set ::top(spine_width) 600.0
set ::top(die_area_target) 4.45e6

# Pins: release 1.1's, on the same edges and in the same order, moved with the die's centre
set ::top(mapped_pins) signoff/frozen/darwen_bem_1.1.def
set ::top(frozen_pins) ""

# Reset synchronizers: the sample reset's where the channel from rst_sample_n meets the
# spine, the fabric reset's between its port and the bridge, clear of the plan RAM
set ::top(reset_sync_places) {
  u_reset_sample      {1326.0 985.0}
  u_reset_sample_sync {1326.0 991.0}
  u_reset_fabric      {1088.88 1717.0}
}

source [file join $::flow_dir darwen_bem settings.tcl]
unset ::top(frozen_pins)

# The terminal SRAMs face each other across a column in the middle of the spine's south
# half, each 100 um from the spine's edge, so that no keep-out lies in front of the lower
# partitions' pins.
set ::top(terminal_edge_room) 100.0

# Clock tree
# The SRAM groups that the read-port skew takes out of the balanced tree are brought back to
# its latency (specification, section One-lane derivative).
set ::flow(read_skew_rebalance) 1

# ECO on the routed database
# With the kit's later cell library the terminal unit's longest paths read 0.08 ns short in
# flat timing, so the top sizes cells as the partitions do. The margin is the top's, since the
# flow's extraction reads its paths faster than flat timing does.
set ::flow(eco_cell_lib_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set ::flow(eco_setup_margin) 0.2
set ::flow(finish_from) 6_eco.odb
