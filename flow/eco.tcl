# ECO on the routed database: setup with the kit's later cell library
source [file join [file dirname [info script]] common.tcl]
load_hooks eco
set ::clock_tree_built 1
set ::flow(cell_lib_dir) $::flow(eco_cell_lib_dir)
load_stage 6_route.odb slow
extract_corner slow $::build_dir/6_eco_before.spef
set before [sta::worst_slack -max]
puts [format "eco: worst setup slack %.3f ns with %s" $before $::flow(cell_lib_dir)]

# Cells are only sized, so that the netlist keeps its structure and the placer
# moves as little as it can.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
repair_timing -setup -setup_margin $::flow(eco_setup_margin) -sequence size -skip_size_down
detailed_placement
check_placement -verbose

# The nets of every resized or moved cell are routed again.
set changed 0
set nets [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name is new, but the ECO only sizes cells"
  }
  if {[dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
puts "eco: $changed cells resized or moved, [dict size $nets] nets routed again"

global_route -start_incremental
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::build_dir/6_eco.drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::flow(min_layer) \
  -top_routing_layer $::flow(max_layer) -verbose 1
set violations [count_lines $drc_report "*violation type*"]
set antennas [check_antennas -report_file $::build_dir/6_eco.antenna.rpt]

extract_corner slow $::build_dir/6_eco_after.spef
puts [format "eco: worst setup slack %.3f ns after, %d router violations, %d antenna nets" \
  [sta::worst_slack -max] $violations $antennas]
file delete $::build_dir/6_eco_before.spef $::build_dir/6_eco_after.spef
if {$violations != 0 || $antennas != 0} {
  error "eco: the rerouted nets are not clean"
}
save_stage 6_eco.odb
