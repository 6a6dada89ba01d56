# darwen_bem placement: reset synchronizers, planned reset trees and spare cells
source [file join [file dirname [info script]] buffer_tree.tcl]

proc reset_sync_cells {name} {
  return [get_cells -quiet $name.*]
}

# The cells of each synchronizer go to one spot, and detailed placement puts them
# side by side there.
proc place_reset_syncs {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {name point} $::top(reset_sync_places) {
    lassign $point x y
    set cells [reset_sync_cells $name]
    if {![llength $cells]} {
      error "no cells of $name"
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
    }
    puts "place_reset_syncs: [llength $cells] cells of $name at $x $y"
  }
}

proc sync_input_pins {driver_pin sync} {
  set net [get_nets -of_objects [get_pins $driver_pin]]
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[string match $sync.* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# One tree for each reset net behind a synchronizer, and one for the fabric reset port,
# which resets the bus slave directly. The synchronized sample reset feeds the second
# synchronizer straight from the root, so that the synchronous reset's tree starts there.
# The synchronous reset reaches most of its loads through inverters that synthesis built,
# so each inverter's net gets a tree of its own once synthesis's buffers are out.
proc reset_trees {} {
  set cells $::top(reset_tree_cells)
  set port_buffer [get_full_name [get_cells -of_objects [get_pins -of_objects \
    [get_nets -of_objects [get_ports rst_fabric_n]] -filter "direction == input"]]]
  if {[llength $port_buffer] != 1} {
    error "rst_fabric_n drives [llength $port_buffer] cells, not its port buffer alone"
  }
  set port_net_driver $port_buffer/X
  build_buffer_tree u_reset_sample.u_bypass/X reset_sample_tree $cells 8 \
    [sync_input_pins u_reset_sample.u_bypass/X u_reset_sample_sync]
  set index 0
  foreach inverter [unbuffer_cone u_reset_sample_sync.u_bypass/X] {
    build_buffer_tree $inverter reset_sample_sync_inv${index}_tree $cells 8
    incr index
  }
  build_buffer_tree u_reset_sample_sync.u_bypass/X reset_sample_sync_tree $cells 8
  build_buffer_tree u_reset_fabric.u_bypass/X reset_fabric_tree $cells 8
  build_buffer_tree $port_net_driver reset_fabric_port_tree $cells 8 \
    [sync_input_pins $port_net_driver u_reset_fabric]
}

# Spare cells for metal-only changes: a group of gates, a mux, a buffer and a scan flop at
# each point of a grid around a unit. Every input is tied, the flop's reset high.
proc unit_centre {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  set count 0
  foreach cell [get_cells $prefix.*] {
    lassign [[sta::sta_to_db_inst $cell] getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
    incr count
  }
  if {!$count} {
    error "no cells of $prefix"
  }
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc spare_inst {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_cells {} {
  set block [ord::get_db_block]
  set spares {}
  foreach unit $::top(spare_units) {
    lassign [unit_centre $unit] centre_x centre_y
    set index 0
    foreach {dx dy} $::top(spare_grid) {
      set x [expr {$centre_x + $dx}]
      set y [expr {$centre_y + $dy}]
      set prefix spare_${unit}_$index
      set low [spare_inst $block sg13g2_tielo ${prefix}_tielo $x $y]
      set high [spare_inst $block sg13g2_tiehi ${prefix}_tiehi $x $y]
      set low_net [odb::dbNet_create $block ${prefix}_low]
      set high_net [odb::dbNet_create $block ${prefix}_high]
      [$low findITerm L_LO] connect $low_net
      [$high findITerm L_HI] connect $high_net
      lappend spares $low $high
      foreach {master inputs} $::top(spare_masters) {
        set inst [spare_inst $block $master ${prefix}_[string map {sg13g2_ ""} $master] $x $y]
        foreach pin $inputs {
          [$inst findITerm $pin] connect [expr {$pin eq "RESET_B" ? $high_net : $low_net}]
        }
        lappend spares $inst
      }
      incr index
    }
  }
  global_connect
  puts "spare_cells: [llength $spares] cells around [llength $::top(spare_units)] units"
  return $spares
}

# The trees are built from the first placement, before timing-driven placement repairs any
# net, and their buffers then move with their loads.
proc place_before_timing {} {
  reset_trees
}

proc place_planned {} {
  place_reset_syncs
  set spares [spare_cells]
  detailed_placement

  # Spares keep their places from here on. The flop stays free of dont_touch, which the
  # clock tree builder refuses.
  foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *sdfrbp* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
