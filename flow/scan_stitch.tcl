# Scan chains, stitched by location after the first global placement
#
# Flops are grouped by the clock port that their clock pin traces back to, and
# each group is shared out over the chains that the level's settings give that
# clock, in bands from north to south, snaking through columns in each band.
# A flop whose output feeds only one other flop's data input (a synchronizer
# or a shift register) is kept right ahead of that flop in the chain, so that
# no chain ends on a synchronizer's first stage and its output gains no load.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_cells {}
foreach {plain scan} $::flow(scan_map) {
  lappend scan_cells $scan
}
lappend scan_cells $::flow(fast_capture_master)

# clock source of a net: a port, through buffers, inverters and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [[$pin getMTerm] getName] [$pin getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set source [clock_source [dict get $inputs CLK]]
      } elseif {[dict size $inputs] == 1} {
        set source [clock_source [lindex $inputs 1]]
      } else {
        set source "inst:[$driver getName]"
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  dict lappend flops_by_clock $clock $inst
}

# next flop of each pair that must stay together
set next {}
set previous {}
foreach clock [dict keys $flops_by_clock] {
  foreach inst [dict get $flops_by_clock $clock] {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL" || [llength [$q_net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$q_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || [[$other getMaster] getName] ni $scan_cells
        || $other eq $inst || [dict exists $previous $other]} {
      continue
    }
    if {[clock_source [[$other findITerm CLK] getNet]] ne $clock} {
      continue
    }
    dict set next $inst $other
    dict set previous $other $inst
  }
}

# units: runs of flops that stay together, placed at their first flop
proc units_of {flops next previous} {
  set units {}
  set taken {}
  foreach inst $flops {
    if {[dict exists $previous $inst] || [dict exists $taken $inst]} {
      continue
    }
    set unit [list $inst]
    dict set taken $inst 1
    set current $inst
    while {[dict exists $next $current] && ![dict exists $taken [dict get $next $current]]} {
      set current [dict get $next $current]
      lappend unit $current
      dict set taken $current 1
    }
    lappend units $unit
  }
  # rings with no head
  foreach inst $flops {
    if {![dict exists $taken $inst]} {
      set unit {}
      set current $inst
      while {![dict exists $taken $current]} {
        lappend unit $current
        dict set taken $current 1
        if {![dict exists $next $current]} {
          break
        }
        set current [dict get $next $current]
      }
      lappend units $unit
    }
  }
  return $units
}

set column_width [expr {round(60 * $dbu)}]
set chains_by_clock {}
foreach chain $::flow(scan_chains) {
  dict lappend chains_by_clock [lindex $chain 0] $chain
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $chains_by_clock $clock]} {
    error "scan_stitch: [llength [dict get $flops_by_clock $clock]] flops on clock $clock, which has no chain"
  }
}

set summary {}
foreach clock [dict keys $chains_by_clock] {
  set chains [dict get $chains_by_clock $clock]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no flops on clock $clock"
  }
  set flops [dict get $flops_by_clock $clock]
  set units {}
  foreach unit [units_of $flops $next $previous] {
    lassign [inst_center [lindex $unit 0]] x y
    lappend units [list $x $y $unit]
  }

  # bands from north to south, of about equal flop counts
  set units [lsort -integer -decreasing -index 1 $units]
  set total [llength $flops]
  set chain_count [llength $chains]
  set bands {}
  set band {}
  set count 0
  set index 0
  foreach unit $units {
    lappend band $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($index + 1) * $total / double($chain_count) && $index < $chain_count - 1} {
      lappend bands $band
      set band {}
      incr index
    }
  }
  lappend bands $band

  foreach chain $chains band $bands {
    lassign $chain chain_clock in_port out_port
    # snake: columns from east to west, alternately down and up
    set ordered {}
    foreach unit $band {
      lassign $unit x y
      set column [expr {-($x / $column_width)}]
      set key [expr {$column % 2 ? -$y : $y}]
      lappend ordered [list $column $key [lindex $unit 2]]
    }
    set ordered [lsort -integer -index 1 -decreasing $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    if {![llength $ordered]} {
      error "scan_stitch: chain $in_port has no flops"
    }
    # A unit that ends on a synchronizer's first stage can't close the chain.
    for {set turn 0} {$turn < [llength $ordered]} {incr turn} {
      if {![is_sync_first_stage [lindex $ordered end 2 end]]} {
        break
      }
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    set sequence {}
    foreach unit $ordered {
      lappend sequence {*}[lindex $unit 2]
    }

    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan_stitch: port $in_port or $out_port is missing"
    }
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $in_port]
      $in_term connect $in_net
    }
    set source $in_net
    foreach inst $sequence {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $source
      set source [pin_net $inst Q]
    }

    # The scan output port leaves its tie cell for the last flop.
    set old_net [$out_term getNet]
    if {$old_net ne "NULL"} {
      $out_term disconnect
      foreach iterm [$old_net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1
            && [[$driver getMaster] getName] in $::flow(tie_cells)} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
    $out_term connect $source
    lappend summary "$in_port -> $out_port: [llength $sequence] flops on $chain_clock"
  }
}

puts "scan_stitch: [dict size $next] flops kept ahead of the flop they feed"
foreach line $summary {
  puts "scan_stitch: $line"
}
