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
  foreach carrier [instances_of bem_carrier] {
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

proc route_setup {} {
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
