# darwen_bem floorplan: partitions, SRAMs and pins

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc top_spine {} {
  lassign $::flow(die_area) die_x0 die_y0 die_x1 die_y1
  return [list $::top(carrier_width) [expr {$die_x1 - $::top(carrier_width)}]]
}

# The lower pair sits on the die's bottom edge and the upper pair as high as
# the rows reach, on the Metal3 pitch.
proc top_channel {} {
  set rows_top [microns [[[ord::get_db_block] getCoreArea] yMax]]
  set upper [expr {floor(($rows_top - $::top(carrier_height)) / $::top(track_y) + 1e-6) * $::top(track_y)}]
  return [list $::top(carrier_height) $upper]
}

proc place_macros {} {
  set block [ord::get_db_block]
  lassign [top_spine] spine_west spine_east
  lassign [top_channel] channel_bottom channel_top
  if {$channel_top - $channel_bottom > $::top(channel_limit)} {
    error "channel of [expr {$channel_top - $channel_bottom}] um between the partitions"
  }

  # partitions
  foreach {name orientation column row} $::top(carrier_places) {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::top(carrier_cell)} {
      error "no $::top(carrier_cell) instance $name"
    }
    set x [expr {$column eq "west" ? 0.0 : $spine_east}]
    set y [expr {$row eq "bottom" ? 0.0 : $channel_top}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }

  # SRAMs
  # Turned upright, an SRAM's pin edge faces east (R90) or west (R270), toward
  # the middle of the spine.
  set plan [instances_of $::top(plan_sram)]
  set terminal [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [instances_of $::top(terminal_sram)]]
  if {[llength $plan] != 1 || [llength $terminal] != 2} {
    error "expected one plan and two terminal SRAMs, found [llength $plan] and [llength $terminal]"
  }
  lassign $::flow(die_area) die_x0 die_y0 die_x1 die_y1

  # Each pin edge lies on a Metal2 track, which the pins' ends then cover, so
  # that the next track is a whole pitch away. With the first track 0.26 um
  # beyond the edge, a via on it came within 0.19 um of the neighbouring pin,
  # under the Metal2 spacing of 0.21 um. The bottom edges keep to the Metal3
  # pitch.
  set west_edge [expr {$spine_west + $::top(sram_gap)}]
  set inst [lindex $plan 0]
  set length [microns [[$inst getMaster] getWidth]]
  set depth [microns [[$inst getMaster] getHeight]]
  set x [format %.3f [expr {[snap [expr {$west_edge + $depth}] 0.48 ceil] - $depth}]]
  set y [snap [expr {$die_y1 - $::top(plan_sram_top_gap) - $length}] 0.42 floor]
  place_sram $inst $x $y R90

  set inst [lindex $terminal 0]
  set depth [microns [[$inst getMaster] getHeight]]
  set west_x [format %.3f [expr {[snap [expr {$west_edge + $depth}] 0.48 ceil] - $depth}]]
  set east_x [snap [expr {$spine_east - $::top(sram_gap) - $depth}] 0.48 floor]
  set bottom [snap $::top(terminal_sram_bottom) $::top(track_y) ceil]
  place_sram [lindex $terminal 0] $west_x $bottom R90
  place_sram [lindex $terminal 1] $east_x $bottom R270
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at $x $y $orientation"
}

# SRAM halos within the spine, the edge rows and the channels
# Cells in a channel crowd the wires that must cross it, so the channels keep
# only a stretch at the die edge for the port buffers.
proc floorplan_blockages {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [top_spine] spine_west spine_east
  lassign $::flow(die_area) die_x0 die_y0 die_x1 die_y1
  set halo $::top(sram_halo)
  foreach inst [concat [instances_of $::top(plan_sram)] [instances_of $::top(terminal_sram)]] {
    set box [$inst getBBox]
    set x0 [expr {max($spine_west, [microns [$box xMin]] - $halo)}]
    set y0 [expr {max($die_y0, [microns [$box yMin]] - $halo)}]
    set x1 [expr {min($spine_east, [microns [$box xMax]] + $halo)}]
    set y1 [expr {min($die_y1, [microns [$box yMax]] + $halo)}]
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }

  # The rails along the north and south edges would put their via stacks
  # among the pins there, so the rows on those edges go.
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= round($die_y0 * $dbu) || [$box yMax] >= round($die_y1 * $dbu)} {
      odb::dbRow_destroy $row
    }
  }

  lassign [top_channel] channel_bottom channel_top
  foreach {x0 x1} [list [expr {$die_x0 + $::top(channel_port_room)}] $spine_west \
                       $spine_east [expr {$die_x1 - $::top(channel_port_room)}]] {
    odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($channel_bottom * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($channel_top * $dbu)}]
  }
}

# Pins of a released outline, each at its place and size in the DEF extract.
# The pin placer's result follows the netlist, so a new netlist would move them.
proc place_frozen_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / 1000.0}] [expr {($y + ($y0 + $y1) / 2.0) / 1000.0}]]
    set size [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    place_pin -pin_name $name -layer $layer -location $center -pin_size $size
    incr placed
  }
  set signals [llength [get_ports *]]
  if {$placed != $signals} {
    error "$path places $placed pins, the netlist has $signals ports"
  }
  puts "place_frozen_pins: $placed pins from $path"
}

# Pins go to their interface's stretch of edge, and place_pins orders them
# there. The channel holds about 90 pins a layer at one track apart.
proc place_level_pins {} {
  if {[info exists ::top(frozen_pins)]} {
    place_frozen_pins $::top(frozen_pins)
    return
  }
  lassign [top_spine] spine_west spine_east
  lassign [top_channel] channel_bottom channel_top
  set channel_range [format "%.2f-%.2f" [expr {$channel_bottom + 1.0}] [expr {$channel_top - 1.0}]]
  set spine_range [format "%.2f-%.2f" [expr {$spine_west + 5.0}] [expr {$spine_east - 5.0}]]
  array set side {north top south bottom east right west left}
  foreach {edge patterns} $::top(pin_edges) {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
      }
    }
    set range [expr {$edge in {east west} ? $channel_range : $spine_range}]
    set_io_pin_constraint -pin_names $names -region $side($edge):$range
  }
  place_pins -hor_layers $::top(pin_hor_layers) -ver_layers $::top(pin_ver_layers) \
    -min_distance 1 -min_distance_in_tracks -corner_avoidance 0
}
