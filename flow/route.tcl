# Global and detailed routing
source [file join [file dirname [info script]] common.tcl]
load_hooks route
set ::clock_tree_built 1
load_stage 5_cts.odb
hook route_setup

# global route, with the capacity set aside per layer
# A route that overflows stops with an error; it is then made again with the
# overflow allowed, and the congested gcells are counted from its report.
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)
set_grt_adjustments
set congestion_report $::build_dir/6_route.congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  puts "global route overflows: $message"
  global_route -congestion_report_file $congestion_report -allow_congestion
  set overflow [count_lines $congestion_report "*violation type*"]
} else {
  set overflow 0
}

# repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::flow(setup_margin)
repair_timing -hold -hold_margin $::flow(hold_margin)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report 6_global_route global_route_overflow_gcells $overflow

# antennas and detailed route
repair_antennas $::flow(antenna_cell) -ratio_margin 10
check_placement -verbose
# A route left with violations goes on from its wires in a further call, which
# also cures the antennas that the first one left behind.
set drc_report $::build_dir/6_route.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::flow(min_layer) \
  -top_routing_layer $::flow(max_layer) -verbose 1
set violations [count_lines $drc_report "*violation type*"]
for {set round 1} {$violations != 0 && $round < $::flow(route_rounds)} {incr round} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $::flow(min_layer) \
    -top_routing_layer $::flow(max_layer) -verbose 1
  set violations [count_lines $drc_report "*violation type*"]
}
set antennas [check_antennas -report_file $::build_dir/6_route.antenna.rpt]

estimate_parasitics -global_routing
stage_report 6_route global_route_overflow_gcells $overflow drc_violations $violations antenna_violations $antennas
save_stage 6_route.odb
