# Routing of the touched nets alone, every other net held as it is
#
# The router moves neighbouring wires and clock trunks whenever it routes a change, and
# neither FIXED wires nor dont_touch stop it. In this scratch session every untouched net is
# made special, its wire shapes turned into special boxes, so that the router takes them as
# fixed metal. Only the touched nets' routes are kept from here.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $::build_dir/eco_patched.odb
set block [ord::get_db_block]

set handle [open $::build_dir/eco_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set touched $name 1
}
close $handle

# Held metal right at a touched pin leaves the router no way in (DRT-0073), since it finds
# ways into pins as it goes and takes special wires as fixed. So the nets whose wires come
# within ECO_NEAR um of a touched pin on Metal1, Via1 or Metal2 stay ordinary nets: their
# wires are loaded as they are and may be moved to make way. Those that reach Metal5 are held
# all the same, since that mask stays. The splice takes only those the router moved.
set reach [expr {int($::env(ECO_NEAR) * [$block getDbUnitsPerMicron])}]
set windows {}
foreach name [dict keys $touched] {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
}
set near [dict create]
set near_held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $shapes begin [$net getWire]
  set close 0
  while {!$close && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [[expr {$via ne "NULL" ? [$via getBottomLayer] : [[$shape getVia] getBottomLayer]}] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Via1 Metal2}} {
      continue
    }
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        set close 1
        break
      }
    }
  }
  if {$close} {
    if {[above_metal4 $net]} {
      incr near_held
    } else {
      dict set near [$net getName] 1
    }
  }
}
puts "eco: [dict size $near] nets near the touched pins left free to move, $near_held held since they reach Metal5"
set handle [open $::build_dir/eco_near_nets.txt w]
puts $handle [join [lsort [dict keys $near]] "\n"]
close $handle

# held nets as special boxes
set held 0
set boxes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [dict exists $near [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as $boxes special boxes, [dict size $touched] nets to route"

set_routing_layers -signal $::env(ECO_LAYERS)
set_grt_adjustments
global_route -congestion_report_file $::build_dir/eco_congestion.rpt
set drc_report $::build_dir/eco_route.drc.rpt
lassign [split $::env(ECO_LAYERS) -] lowest highest
detailed_route -output_drc $drc_report -bottom_routing_layer $lowest -top_routing_layer $highest -verbose 1
set violations [count_lines $drc_report "*violation type*"]
puts "eco: $violations router violations"
# Only the routed nets are read from here, so the held nets' boxes go before the DEF is
# written: DEF can't hold a special box of odd size both ways, as some patches are.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
write_def $::build_dir/eco_routed_scratch.def
