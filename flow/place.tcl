# Placement with scan stitching and timing repair
source [file join [file dirname [info script]] common.tcl]
load_hooks place
load_stage 3_pdn.odb
hook place_setup
plan_read_skew

# first placement, for the chains
global_placement -skip_io -density $::flow(place_density)
if {[llength $::flow(scan_chains)]} {
  source [file join $::flow_dir scan_stitch.tcl]
}

# port buffers and timing-driven placement
buffer_ports -inputs -outputs
hook place_before_timing
global_placement -timing_driven -skip_initial_place -density $::flow(place_density)
hook place_planned

# electrical repair, the scan enable's buffer tree among it
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $::flow(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
stage_report 4_place scan_enable_fanout [max_fanout_of $::flow(scan_enable)]
save_stage 4_place.odb
