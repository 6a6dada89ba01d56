# darwen_bem_one_lane floorplan: release 1.4's, with the terminal SRAMs in the spine's middle
# and release 1.1's pins moved onto the smaller die
source [file join $::flow_dir darwen_bem floorplan.tcl]

rename place_macros place_macros_two_lane

proc place_macros {} {
  place_macros_two_lane
  lassign [top_spine] spine_west spine_east
  foreach {inst orientation} [list \
      [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [instances_of $::top(terminal_sram)]] 0] R90 \
      [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [instances_of $::top(terminal_sram)]] 1] R270] {
    set depth [microns [[$inst getMaster] getHeight]]
    set y [microns [lindex [$inst getLocation] 1]]
    # The pin edge stays on a Metal2 track, as in release 1.4.
    if {$orientation eq "R90"} {
      set x [format %.3f [expr {[snap [expr {$spine_west + $::top(terminal_edge_room) + $depth}] 0.48 ceil] - $depth}]]
    } else {
      set x [snap [expr {$spine_east - $::top(terminal_edge_room) - $depth}] 0.48 floor]
    }
    $inst setPlacementStatus PLACED
    place_sram $inst $x $y $orientation
  }
}

# Each pin of release 1.1 keeps its edge, layer, size and order. Pins on the north and south
# edges move with the die's vertical centre line and those on the west and east edges with
# its horizontal one, each by whole track pitches.
proc place_level_pins {} {
  set handle [open $::top(mapped_pins)]
  set text [read $handle]
  close $handle
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height]} {
    error "no die area in $::top(mapped_pins)"
  }
  lassign $::flow(die_area) die_x0 die_y0 die_x1 die_y1
  set shift_x [expr {round(($die_x1 - $old_width / 1000.0) / 2 / 0.48) * 0.48}]
  set shift_y [expr {round(($die_y1 - $old_height / 1000.0) / 2 / 0.42) * 0.42}]

  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
    set center_x [expr {($x + ($x0 + $x1) / 2.0) / 1000.0}]
    set center_y [expr {($y + ($y0 + $y1) / 2.0) / 1000.0}]
    set old_x1 [expr {$old_width / 1000.0}]
    set old_y1 [expr {$old_height / 1000.0}]
    set edge [lindex [lsort -real -index 1 [list [list west $center_x] [list east [expr {$old_x1 - $center_x}]] \
      [list south $center_y] [list north [expr {$old_y1 - $center_y}]]]] 0 0]
    switch $edge {
      west  {set center_y [expr {$center_y + $shift_y}]}
      east  {set center_x [expr {$center_x - $old_x1 + $die_x1}]; set center_y [expr {$center_y + $shift_y}]}
      south {set center_x [expr {$center_x + $shift_x}]}
      north {set center_x [expr {$center_x + $shift_x}]; set center_y [expr {$center_y - $old_y1 + $die_y1}]}
    }
    set size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size $size
    incr placed
  }
  set signals [llength [get_ports *]]
  if {$placed != $signals} {
    error "$::top(mapped_pins) places $placed pins, the netlist has $signals ports"
  }
  puts "place_level_pins: $placed pins of $::top(mapped_pins), moved by $shift_x um (north, south) and $shift_y um (west, east)"
}
