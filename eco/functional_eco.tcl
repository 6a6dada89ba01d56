# Release 1.1 on the top's routed database of release 1.0
#
# The cells come from eco/cone_patch.py. No released cell moves: they are locked while the
# new ones are legalized, and only the nets whose pins changed lose their wires before the
# incremental routing.
source [file join [file dirname [info script]] .. flow common.tcl]
set ::clock_tree_built 1
foreach name {ECO_START ECO_PATCH} {
  if {![info exists ::env($name)]} {
    error "eco: $name is not set"
  }
}
read_views $::flow(corners)
read_db $::env(ECO_START)
read_constraints
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco11_
set max_fanout 8

# released placement
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set touched [dict create]

proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

proc new_inst {master name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  set inst [odb::dbInst_create $::block [find_master $master] $name]
  $inst setOrient R0
  return $inst
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net and every copy of it behind buffers
proc buffered_copies {net} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend copies [$pin getNet]
          }
        }
      }
    }
  }
  return $copies
}

# the nearest of some nets, by driver, that can take more loads
proc nearest_net {nets location {extra 1}} {
  set best ""
  foreach net $nets {
    set place [driver_location $net]
    if {$place eq "" || [loads $net] + $extra > $::max_fanout} {
      continue
    }
    set gap [distance $place $location]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The new registers stand beside the combiner's output registers.
set port_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_combiner.dac_[iq]*} [$inst getName]] && [string match *dfr* [[$inst getMaster] getName]]} {
    lappend port_registers $inst
  }
}
if {[llength $port_registers] != 32} {
  error "eco: [llength $port_registers] combiner output registers, 32 expected"
}
set anchor [centroid $port_registers]

set scan_master [dict create]
foreach {plain scan} $::flow(scan_map) {
  dict set scan_master $plain $scan
}

# new registers, as scan flops
set net_of [dict create]
set new_insts {}
set new_registers {}
foreach entry $eco(new_registers) {
  lassign $entry name master data output clock_siblings reset_siblings
  if {![dict exists $scan_master $master]} {
    error "eco: no scan flop for $master"
  }
  set inst [new_inst [dict get $scan_master $master] $name]
  $inst setLocation {*}$anchor
  lappend new_insts $inst
  lappend new_registers [list $inst $data $clock_siblings $reset_siblings]
  set net [new_net $output]
  connect $inst Q $net
  dict set net_of $output $net
}

# cone cells
set cone_insts [dict create]
foreach entry $eco(cells) {
  lassign $entry name master pins
  set inst [new_inst $master $prefix[string map {\\ {} $ {} . _} $name]]
  lappend new_insts $inst
  dict set cone_insts $name [list $inst $pins]
  $inst setLocation {*}$anchor
  foreach {pin net_name} $pins {
    if {[$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] isOutputSignal]} {
      set net [new_net $prefix[string map {\\ {} $ {} . _ \[ _ \] _} $net_name]]
      connect $inst $pin $net
      dict set net_of $net_name $net
    }
  }
}
puts "eco: [llength $eco(new_registers)] registers and [dict size $cone_insts] cells added"

# Leaves: register outputs and ports of the released design, the nearest buffered copy
# to the combiner's output registers. Tie cells are added beside them.
set ties [dict create]
foreach entry $eco(leaves) {
  lassign $entry net_name kind ref pin
  if {[dict exists $net_of $net_name]} {
    continue
  }
  switch $kind {
    pin {
      set inst [db_inst $ref]
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $ref/$pin is not connected"
      }
    }
    data {
      set net [[[db_inst $ref] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $ref/$pin is not connected"
      }
    }
    net {
      set net [$block findNet $ref]
      if {$net eq "NULL"} {
        error "eco: no net $ref in the released database"
      }
    }
    port {
      set bterm [$block findBTerm $ref]
      if {$bterm eq "NULL"} {
        error "eco: no port $ref"
      }
      set net [$bterm getNet]
    }
    tie {
      if {![dict exists $ties $ref]} {
        set tie [new_inst $ref $prefix$ref]
        $tie setLocation {*}$anchor
        lappend new_insts $tie
        set tie_net [new_net $prefix${ref}_net]
        connect $tie $pin $tie_net
        dict set ties $ref $tie_net
      }
      dict set net_of $net_name [dict get $ties $ref]
      continue
    }
    default {
      error "eco: leaf $net_name of kind $kind"
    }
  }
  dict set net_of $net_name [list leaf $net]
}

# Each leaf's new loads hang on its nearest copy with room for them, or on a new buffer.
set leaf_loads [dict create]
dict for {name entry} $cone_insts {
  lassign $entry inst pins
  foreach {pin net_name} $pins {
    if {[[$inst findITerm $pin] isInputSignal]} {
      dict lappend leaf_loads $net_name [list $inst $pin]
    }
  }
}
foreach entry $new_registers {
  lassign $entry inst data
  dict lappend leaf_loads $data [list $inst D]
}
foreach entry $eco(changed_registers) {
  lassign $entry name data
  dict lappend leaf_loads $data [list [db_inst $name] D]
}

set buffers_added 0
dict for {net_name pins} $leaf_loads {
  set net [dict get $net_of $net_name]
  if {[lindex $net 0] ne "leaf"} {
    foreach pair $pins {
      connect {*}$pair $net
    }
    continue
  }
  # A port's own net is left alone, so that its pin and antenna figures stay release 1.0's.
  set copies [buffered_copies [lindex $net 1]]
  if {[llength [[lindex $net 1] getBTerms]]} {
    set copies [lrange $copies 1 end]
  }
  if {![llength $copies]} {
    error "eco: leaf $net_name has no copy behind a buffer"
  }
  # The new loads go on the ends of a buffer tree, where they slow no other branch: on the
  # synchronized reset's tree a load higher up cost the shift-mode reset path 45 ps.
  set ends {}
  foreach copy $copies {
    set drives_buffer 0
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set drives_buffer 1
      }
    }
    if {!$drives_buffer} {
      lappend ends $copy
    }
  }
  set target [nearest_net $ends $anchor [llength $pins]]
  if {$target eq ""} {
    set target [nearest_net $copies $anchor [llength $pins]]
  }
  if {$target eq ""} {
    # With every copy full, one load of the nearest copy moves behind the new buffer too.
    set moved ""
    set source [nearest_net $copies $anchor]
    if {$source eq ""} {
      set source [nearest_net $copies $anchor 0]
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          set moved [list [$iterm getInst] [[$iterm getMTerm] getName]]
          break
        }
      }
      if {$moved eq ""} {
        error "eco: no copy of leaf $net_name can take a buffer"
      }
      lappend pins $moved
    }
    if {[llength $pins] > $max_fanout} {
      error "eco: leaf $net_name takes [llength $pins] loads behind one buffer"
    }
    set buffer [new_inst sg13g2_buf_2 ${prefix}leaf_buffer_$buffers_added]
    $buffer setLocation {*}$anchor
    lappend new_insts $buffer
    set target [new_net ${prefix}leaf_net_$buffers_added]
    connect $buffer A $source
    connect $buffer X $target
    incr buffers_added
  }
  foreach pair $pins {
    connect {*}$pair $target
  }
}
puts "eco: $buffers_added buffers added on leaves"

# Old data cones: each gate that drove only a changed register's data pin goes.
set removed {}
set candidates [dict keys $touched]
while {[llength $candidates]} {
  set net [$block findNet [lindex $candidates 0]]
  set candidates [lrange $candidates 1 end]
  if {$net eq "NULL" || [loads $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $released [$inst getName]] || [$inst isBlock] || [string match *dfr* $master]
        || [string match *gcp* $master] || [string match *tie* $master]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend candidates [[$pin getNet] getName]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] cells of the old data cones removed"
foreach line $removed {
  puts "eco: removed $line"
}

# Clock, reset and scan enable of each new register from the nearest sibling net with room.
proc sibling_nets {names pin} {
  set nets {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

foreach entry $new_registers {
  lassign $entry inst data clock_siblings reset_siblings
  foreach {pin siblings} [list CLK $clock_siblings RESET_B $reset_siblings SCE $clock_siblings] {
    set net [nearest_net [sibling_nets $siblings $pin] $anchor]
    if {$net eq ""} {
      error "eco: no $pin net with room for [$inst getName]"
    }
    connect $inst $pin $net
    puts "eco: [$inst getName]/$pin on [$net getName]"
  }
}

# The new registers join the chain ahead of the nearest combiner output register.
set chain_end ""
foreach inst $port_registers {
  set gap [distance [$inst getLocation] $anchor]
  if {$chain_end eq "" || $gap < $chain_gap} {
    set chain_end $inst
    set chain_gap $gap
  }
}
set scan_net [[$chain_end findITerm SCD] getNet]
foreach entry $new_registers {
  set inst [lindex $entry 0]
  connect $inst SCD $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
connect $chain_end SCD $scan_net
puts "eco: [llength $new_registers] scan flops ahead of [$chain_end getName]"

# Places: each new cell near what it connects to, then legal sites with the released cells locked.
proc neighbours {inst} {
  set placed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [loads $net] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend placed [$other getInst]
      }
    }
  }
  return $placed
}

set registers_placed [lmap entry $new_registers {lindex $entry 0}]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {$inst in $registers_placed} {
      continue
    }
    set others [neighbours $inst]
    if {[llength $others]} {
      $inst setLocation {*}[centroid $others]
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Free sites under released Metal1 wires are blocked while the new cells are legalized. A cell
# placed there shorts its pins to the wire, and the router then moves the wire's whole net.
set margin [expr {200 * $dbu}]
set window [odb::Rect]
$window mergeInit
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  $window merge [odb::Rect [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}
set blockages {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$window overlaps [$wire getBBox]]} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal1"} {
      lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}
puts "eco: [llength $blockages] Metal1 wires block sites during legalization"

foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] &&
      [dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: released cell $name moved"
    incr moved
  }
}
if {$moved} {
  error "eco: $moved released cells moved"
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# fanout on every touched net
set overloaded 0
dict for {name net} $touched {
  if {[loads $net] > $max_fanout && [$net getSigType] ne "CLOCK"} {
    puts "eco: net $name has [loads $net] loads"
    incr overloaded
  }
}

# Incremental routing of the touched nets
global_route -start_incremental
dict for {name net} $touched {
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

set handle [open $::build_dir/eco_changes.txt w]
puts $handle "cells_added [llength $new_insts]"
puts $handle "cells_removed [llength $removed]"
puts $handle "nets_touched [dict size $touched]"
foreach inst $new_insts {
  puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach line $removed {
  puts $handle "removed $line"
}
dict for {name net} $touched {
  puts $handle "net $name"
}
close $handle

foreach corner {slow fast} {
  extract_corner $corner $::build_dir/6_eco_$corner.spef
  puts [format "eco: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "eco: $violations router violations, $antennas antenna nets, $overloaded nets over $max_fanout loads"
if {$violations != 0 || $antennas != 0 || $overloaded != 0} {
  save_stage 6_eco_failed.odb
  error "eco: the patch is not clean"
}
save_stage 6_eco.odb
