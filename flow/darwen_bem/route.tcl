# darwen_bem routing: diodes on the port nets and at the partitions' pins

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster $::flow(antenna_cell)]
  set inst [odb::dbInst_create [ord::get_db_block] $master "top_antenna_diode_[incr ::top(diodes)]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A top input has no driver on the die, and the west and east ones run a
# millimetre through the channel, so each gate that an input port drives
# gets a diode beside it before routing.
proc port_diodes {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [llength [get_clocks -quiet [$bterm getName]]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        set box [[$load getInst] getBBox]
        add_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}

# Where the partition's abstract states no antenna figures, the router's
# antenna repair can't see the gates behind its inputs nor the wire ahead of
# the top's gates that it drives. Each such net then gets a diode: beside the
# partition pin for an input, beside each top gate for an output.
proc abstract_has_antenna_figures {} {
  set handle [open [dict get [lindex $::flow(blocks) 0] lef]]
  set text [read $handle]
  close $handle
  return [regexp {ANTENNAGATEAREA} $text]
}

proc carrier_diodes {} {
  foreach carrier [instances_of $::top(carrier_cell)] {
    foreach iterm [$carrier getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $net [$box xMin] [$box yMin]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $carrier} {
            set box [[$load getInst] getBBox]
            add_diode $net [$box xMax] [$box yMin]
          }
        }
      }
    }
  }
}

# The deck asks 5 um between a TopMetal2 wire and a line wider than 2.5 um over
# a parallel run of 50 um, which the technology rules given to the router leave
# out. Each TopMetal2 strap therefore gets a 5 um obstruction along both long
# sides, and signal wires stay outside it.
proc strap_keepouts {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set keep [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set sides [list [list $x0 [expr {$y0 - $keep}] $x1 $y0] [list $x0 $y1 $x1 [expr {$y1 + $keep}]]]
        } else {
          set sides [list [list [expr {$x0 - $keep}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $keep}] $y1]]
        }
        # Keep-outs end at the outline, so that the abstract blocks nothing outside it.
        foreach side $sides {
          lassign $side left bottom right top
          set left [expr {max($left, [$die xMin])}]
          set bottom [expr {max($bottom, [$die yMin])}]
          set right [expr {min($right, [$die xMax])}]
          set top [expr {min($top, [$die yMax])}]
          if {$right > $left && $top > $bottom} {
            odb::dbObstruction_create $block $layer $left $bottom $right $top
          }
        }
        incr count
      }
    }
  }
  puts "strap_keepouts: TopMetal2 obstructions beside $count straps"
}

proc route_setup {} {
  strap_keepouts
  set ::top(diodes) 0
  port_diodes
  set ports $::top(diodes)
  if {![abstract_has_antenna_figures]} {
    carrier_diodes
  }
  global_connect
  detailed_placement
  puts "route_setup: $ports diodes on port nets, [expr {$::top(diodes) - $ports}] at the partitions' pins"
}
