# bem_carrier_one_lane layout settings: release 1.4's partition settings, with the one-lane
# derivative's outline, macros and pin span (specification, section One-lane derivative)
source [file join $::flow_dir bem_carrier settings.tcl]

# Floorplan
# A 1.2:1 outline, upright, with the pins on its long east edge, which faces the spine. As in
# release 1.4, the height is a multiple of the 0.42 um track pitch with the core on the 3.78 um
# rows, and the width a multiple of the 0.48 um site; the core keeps release 1.4's margins.
set ::flow(die_area) {0 0 804.48 965.16}
set ::flow(core_area) {10.08 11.34 794.40 952.56}

# Pins: release 1.4's groups and order, from the north end down over 540 um
set ::flow(pin_span) {945.0 405.0}

# Clock tree
# The SRAM groups that the read-port skew takes out of the balanced tree are brought back to
# its latency (specification, section One-lane derivative).
set ::flow(read_skew_rebalance) 1
