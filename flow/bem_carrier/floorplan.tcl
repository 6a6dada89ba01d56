# bem_carrier floorplan: SRAMs and pins

# Lane number of a bank, from its lane's place in the hierarchy.
proc lane_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $::flow(lane_pattern) $name -> lane]} {
    error "no lane number in the name of bank $name"
  }
  return $lane
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orientation"
}

# Lane 0's banks sit along the north edge and lane 1's along the south edge,
# pins facing inward; the queue stands upright on the west edge with its pins
# facing east. Each lane's banks go west to east in name order (even, odd).
proc place_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::flow(core_area) core_x0 core_y0 core_x1 core_y1
  set halo $::flow(halo)

  set queues [instances_of $::flow(queue_master)]
  set banks [instances_of $::flow(bank_master)]
  if {[llength $queues] != 1 || [llength $banks] != 4} {
    error "expected one queue and four banks, found [llength $queues] and [llength $banks]"
  }
  set lanes {}
  foreach inst $banks {
    dict lappend lanes [lane_of $inst] $inst
  }
  if {[lsort -integer [dict keys $lanes]] ne {0 1} || [llength [dict get $lanes 0]] != 2} {
    error "expected two banks in each of lanes 0 and 1: [dict keys $lanes]"
  }

  set queue [lindex $queues 0]
  set queue_w [expr {[[$queue getMaster] getHeight] / double($dbu)}]
  set queue_h [expr {[[$queue getMaster] getWidth] / double($dbu)}]
  set queue_y [snap [expr {($core_y0 + $core_y1 - $queue_h) / 2}] 0.42]
  place_sram $queue $core_x0 $queue_y R90

  set bank_master [[lindex $banks 0] getMaster]
  set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
  set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
  set west_x [snap [expr {$core_x0 + $queue_w + 2 * $halo}] 0.48 ceil]
  set east_x [snap [expr {$west_x + $bank_w + 2 * $halo}] 0.48 ceil]
  set north_y [snap [expr {$core_y1 - $bank_h}] 0.42 floor]
  set south_y $core_y0

  foreach {lane y orientation} [list 0 $north_y R0 1 $south_y MX] {
    set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $lanes $lane]]
    place_sram [lindex $pair 0] $west_x $y $orientation
    place_sram [lindex $pair 1] $east_x $y $orientation
  }
}

proc place_level_pins {} {
  place_pin_groups $::flow(pin_edge) $::flow(pin_span) $::flow(pin_layers) \
    $::flow(pin_pitch) $::flow(pin_group_gap) $::flow(pin_groups)
}
