# darwen_bem power grid: TopMetal2 across the die, partitions and SRAMs

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The pair of straps that crosses the channel between the left partitions is
# centred in it, and the others follow at the pitch.
proc core_grid {} {
  set block [ord::get_db_block]
  set lower [[$block findInst u_carrier0] getBBox]
  set upper [[$block findInst u_carrier1] getBBox]
  set channel_bottom [microns [$lower yMax]]
  set channel_top [microns [$upper yMin]]
  set pair [expr {2 * $::top(strap_width) + $::top(strap_spacing)}]
  set first [expr {$channel_bottom + ($channel_top - $channel_bottom - $pair) / 2}]
  set offset [expr {fmod($first, $::top(strap_pitch))}]
  set offset [format %.2f [expr {round($offset / 0.01) * 0.01}]]

  add_pdn_stripe -grid core -layer TopMetal2 -width $::top(strap_width) \
    -spacing $::top(strap_spacing) -pitch $::top(strap_pitch) -offset $offset \
    -starts_with POWER -extend_to_boundary
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
}

# Strap offset that puts the Metal5 straps of an upright SRAM over its VDD!
# pins. The grid counts the offset to a strap's centre, and counts it
# differently for the two turns: R90 straps land right on the pins, R270
# straps within 0.4 um of them, which still leaves a via array along each pin.
proc sram_supply_offset {master orientation} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lows {}
  foreach mterm [$cell getMTerms] {
    if {[$mterm getName] ne "VDD!"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "Metal4"} {
          lappend lows [$box xMin]
        }
      }
    }
  }
  if {![llength $lows]} {
    error "$master has no Metal4 VDD! pins"
  }
  set pitch [expr {round($::top(sram_strap_pitch) * $dbu)}]
  set low [expr {double([tcl::mathfunc::min {*}$lows] % $pitch) / $dbu}]
  set half [expr {$::top(sram_strap_width) / 2}]
  return [format %.3f [expr {$orientation eq "R90" ? $low + $half : $low - $half}]]
}

proc macro_grids {} {
  # partitions
  # Their supply pins are TopMetal1 straps, joined from the TopMetal2 straps
  # that cross them.
  define_pdn_grid -name carriers -macro -cells $::top(carrier_cell) -voltage_domains CORE
  add_pdn_connect -grid carriers -layers {TopMetal1 TopMetal2}

  # SRAMs
  # Turned upright, an SRAM's Metal4 supply pins run east to west like Metal5.
  # The Metal5 straps therefore lie right over them, at the pins' own pitch and
  # offset in each orientation, and the TopMetal1 straps cross them.
  set spacing [expr {$::top(sram_strap_pitch) / 2 - $::top(sram_strap_width)}]
  foreach master [list $::top(plan_sram) $::top(terminal_sram)] {
    foreach orientation {R90 R270} {
      set used 0
      foreach inst [instances_of $master] {
        if {[$inst getOrient] eq $orientation} {
          set used 1
        }
      }
      if {!$used} {
        continue
      }
      regexp {_(\d+x\d+)_} $master -> size
      set grid sram_${size}_$orientation
      define_pdn_grid -name $grid -macro -cells $master -orient $orientation -voltage_domains CORE
      add_pdn_stripe -grid $grid -layer Metal5 -width $::top(sram_strap_width) \
        -pitch $::top(sram_strap_pitch) -spacing $spacing \
        -offset [sram_supply_offset $master $orientation] -starts_with POWER
      add_pdn_connect -grid $grid -layers {Metal4 Metal5}
      add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
    }
  }
}
