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
repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
stage_report 6_global_route global_route_overflow_gcells $overflow

# antennas and detailed route
repair_antennas $::flow(antenna_cell) -ratio_margin 10
check_placement -verbose

# A route left with violations goes on from its wires in a further call.
proc route_in_detail {drc_report} {
  set violations -1
  for {set round 0} {$violations != 0 && $round < $::flow(route_rounds)} {incr round} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $::flow(min_layer) \
      -top_routing_layer $::flow(max_layer) -verbose 1
    set violations [count_lines $drc_report "*violation type*"]
  }
  return $violations
}

set drc_report $::build_dir/6_route.drc.rpt
set violations [route_in_detail $drc_report]

# antennas on the routed wires
# Long nets at the top break the ratio only once they are routed in detail, and
# the router's own cure leaves them. Each round puts diodes on what the check
# finds and routes the changed nets again.
set antenna_report $::build_dir/6_route.antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
for {set round 1} {$antennas != 0 && $round <= $::flow(antenna_rounds)} {incr round} {
  puts "antenna round $round: $antennas nets"
  repair_antennas $::flow(antenna_cell) -ratio_margin 10
  global_connect
  check_placement -verbose
  set violations [route_in_detail $drc_report]
  set antennas [check_antennas -report_file $antenna_report]
}

estimate_parasitics -global_routing
stage_report 6_route global_route_overflow_gcells $overflow drc_violations $violations antenna_violations $antennas
save_stage 6_route.odb
