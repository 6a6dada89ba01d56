# ECO on the routed database: antenna diodes on listed nets
#
# The strict antenna deck counts no driver that only a higher metal joins, so
# a long net from an SRAM output can break its rule where the router's own
# check passes. Each listed net gets a diode beside every gate it drives, and
# only those nets are routed again.
source [file join [file dirname [info script]] common.tcl]
load_hooks diodes
set ::clock_tree_built 1
load_stage 6_route.odb slow
extract_corner slow $::build_dir/6_diodes_before.spef
puts [format "diodes: worst setup slack %.3f ns before" [sta::worst_slack -max]]

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::flow(antenna_cell)]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set diodes 0
set nets {}
foreach name $::flow(diode_nets) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "diodes: no net $name"
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      set box [[$load getInst] getBBox]
      set inst [odb::dbInst_create $block $master "eco_antenna_diode_[incr diodes]"]
      $inst setLocation [$box xMax] [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
  lappend nets $net
}
if {$diodes == 0} {
  error "diodes: the listed nets drive no gate"
}

# Only the new diodes move; every other cell was held where it stood.
global_connect
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "diodes: $diodes diodes on [llength $nets] nets"

global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::build_dir/6_diodes.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::flow(min_layer) \
  -top_routing_layer $::flow(max_layer) -verbose 1
set violations [count_lines $drc_report "*violation type*"]
set antennas [check_antennas -report_file $::build_dir/6_diodes.antenna.rpt]

extract_corner slow $::build_dir/6_diodes_after.spef
puts [format "diodes: worst setup slack %.3f ns after, %d router violations, %d antenna nets" \
  [sta::worst_slack -max] $violations $antennas]
file delete $::build_dir/6_diodes_before.spef $::build_dir/6_diodes_after.spef
if {$violations != 0 || $antennas != 0} {
  error "diodes: the rerouted nets are not clean"
}
save_stage 6_diodes.odb
