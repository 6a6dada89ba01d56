# Floorplan and scan check of a placed level against its settings and targets

source [file join [file dirname [info script]] .. flow common.tcl]
load_hooks floorplan

# specification targets
# A macro entry names its master, a pattern on the instance name (or -) and its edge.
set targets {
  bem_carrier {
    utilization_pct 62.0 utilization_tolerance 2.0 halo 20.0 pin_edge east
    scan_chains 4 macros {
      {RM_IHPSG13_1P_512x32_c2_bm_bist {g_lane\[0\]} north}
      {RM_IHPSG13_1P_512x32_c2_bm_bist {g_lane\[1\]} south}
      {RM_IHPSG13_1P_64x64_c2_bm_bist - west}
    }
  }
  darwen_bem {
    halo 20.0 scan_chains 4 upright {
      {RM_IHPSG13_1P_512x32_c2_bm_bist north}
      {RM_IHPSG13_1P_256x64_c2_bm_bist south}
    }
  }
  bem_carrier_one_lane {
    utilization_pct 62.0 utilization_tolerance 2.0 halo 20.0 pin_edge east
    scan_chains 4 macros {
      {RM_IHPSG13_1P_512x32_c2_bm_bist {g_bank\[0\]} north}
      {RM_IHPSG13_1P_512x32_c2_bm_bist {g_bank\[1\]} south}
      {RM_IHPSG13_1P_64x64_c2_bm_bist - west}
    }
  }
  darwen_bem_one_lane {
    halo 20.0 scan_chains 4 pin_room 40.0 pin_order 1 upright {
      {RM_IHPSG13_1P_512x32_c2_bm_bist north}
      {RM_IHPSG13_1P_256x64_c2_bm_bist south}
    }
  }
}
# a test case may move the utilization target (FLOW_SETTINGS)
if {[info exists ::check_utilization_pct] && [dict exists $targets $::design utilization_pct]} {
  dict set targets $::design utilization_pct $::check_utilization_pct
}
if {![dict exists $targets $::design]} {
  puts "check_floorplan: no targets for $::design"
  exit 1
}
set target [dict get $targets $::design]

# Pending rows flow/LEVEL:floorplan:ITEM hold a miss open with their reason, and a row that
# covers no miss fails.
set pending {}
set pending_file signoff/pending
if {[info exists ::env(FLOORPLAN_PENDING)] && $::env(FLOORPLAN_PENDING) ne ""} {
  set pending_file $::env(FLOORPLAN_PENDING)
}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {![regexp {^flow/(\S+):floorplan:(\S+)\s*(.*)$} $line -> level item reason]} {
      continue
    }
    if {[string match $level $::design]} {
      lappend pending [dict create key "flow/$level:floorplan:$item" item $item reason $reason used 0]
    }
  }
  close $handle
}

set passed 0
set failed 0
set opened 0
proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
    return
  }
  for {set index 0} {$index < [llength $::pending]} {incr index} {
    set row [lindex $::pending $index]
    if {[string match [dict get $row item] $name] && [dict get $row reason] ne ""} {
      lset ::pending $index [dict set row used 1]
      incr ::opened
      puts "OPEN $name: $detail, pending [dict get $row key]"
      return
    }
  }
  incr ::failed
  puts "FAIL $name: $detail"
}

# the design: a stage's database, or a DEF
set layout $::build_dir/4_place.odb
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) ne ""} {
  set layout $::env(CHECK_LAYOUT)
}
if {![file exists $layout]} {
  puts "FAIL layout: $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $::flow(tech_lef)
  read_lef $::flow(cell_lef)
  foreach macro $::flow(macros) {
    read_lef [macro_view $macro lef]
  }
  foreach block_view $::flow(blocks) {
    read_lef [dict get $block_view lef]
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# settings against the targets
# The top keeps the generic halo to the row cut and gives its SRAMs their own.
set halo $::flow(halo)
if {[info exists ::top(sram_halo)]} {
  set halo $::top(sram_halo)
}
result settings_halo [expr {$halo >= [dict get $target halo]}] \
  "halo $halo um, target [dict get $target halo] um"
if {[dict exists $target pin_edge]} {
  result settings_pin_edge [expr {$::flow(pin_edge) eq [dict get $target pin_edge]}] \
    "pins on the $::flow(pin_edge) edge, target [dict get $target pin_edge]"
}
result settings_scan_chains [expr {[llength $::flow(scan_chains)] == [dict get $target scan_chains]}] \
  "[llength $::flow(scan_chains)] chains set, target [dict get $target scan_chains]"
set limits_file signoff/$::design.limits.toml
set top_layer ""
if {[file exists $limits_file]} {
  set handle [open $limits_file]
  regexp {(?n)^top_layer\s*=\s*"([^"]+)"} [read $handle] -> top_layer
  close $handle
}
result settings_routing_layers [expr {$top_layer ne "" && $::flow(max_layer) eq $top_layer}] \
  "routing $::flow(min_layer) to $::flow(max_layer), limit '$top_layer' from $limits_file"

# utilization on the specification's basis
lassign [level_utilization] cells free utilization
if {[dict exists $target utilization_pct]} {
  set goal [dict get $target utilization_pct]
  set tolerance [dict get $target utilization_tolerance]
  result utilization [expr {abs($utilization - $goal) <= $tolerance}] \
    [format "%.2f%% (%.0f um2 of cells over %.0f um2 free of macros and halos), target %.1f%% within %.1f" \
       $utilization $cells $free $goal $tolerance]
} else {
  puts [format "utilization: %.1f%% (%.0f um2 of cells over %.0f um2), no target at this level" \
          $utilization $cells $free]
}

# halos: no cell inside a macro's halo, every macro inside the core
set core [$block getCoreArea]
set keepouts {}
foreach master $::flow(macros) {
  foreach inst [instances_of $master] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                           [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_fill_master $master] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout llx lly urx ury
    if {[um [$box xMax]] > $llx + 0.001 && [um [$box xMin]] < $urx - 0.001
        && [um [$box yMax]] > $lly + 0.001 && [um [$box yMin]] < $ury - 0.001} {
      incr intruders
      set example [$inst getName]
      break
    }
  }
}
result halos [expr {$intruders == 0 && [llength $keepouts]}] \
  "$intruders cells inside the $halo um halos of [llength $keepouts] SRAMs $example"

# macros: edge, orientation and the side their pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  }
  if {![llength $xs]} {
    return none
  }
  set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs] - [$box xMin]) / double([$box getDX])}]
  set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys] - [$box yMin]) / double([$box getDY])}]
  set sides [list south $y north [expr {1 - $y}] west $x east [expr {1 - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $sides] 0]
}

proc core_edge {inst} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set gaps [list south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}] \
                 west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

array set facing {north south south north east west west east}
foreach expected [expr {[dict exists $target macros] ? [dict get $target macros] : {}}] {
  lassign $expected master pattern edge
  set found 0
  foreach inst [instances_of $master] {
    if {$pattern ne "-" && ![regexp -- $pattern [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    incr found
    set name [$inst getName]
    set inside [expr {[[$inst getBBox] xMin] >= [$core xMin] && [[$inst getBBox] xMax] <= [$core xMax]
                      && [[$inst getBBox] yMin] >= [$core yMin] && [[$inst getBBox] yMax] <= [$core yMax]}]
    set at_edge [core_edge $inst]
    set side [pin_side $inst]
    result macro_$name [expr {$inside && $at_edge eq $edge && $side eq $facing($edge)}] \
      "[$inst getOrient] on the $at_edge edge (target $edge), pins facing $side (target $facing($edge))"
  }
  result macro_count_${master}_[string map {\\ "" \[ "" \] ""} $pattern] [expr {$found > 0}] "$found placed"
}

# Upright SRAMs in the spine, in their half of the die, pins facing the
# spine's middle
set die [$block getDieArea]
foreach expected [expr {[dict exists $target upright] ? [dict get $target upright] : {}}] {
  lassign $expected master half
  set found 0
  foreach inst [instances_of $master] {
    incr found
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set at_half [expr {$y > ([$die yMin] + [$die yMax]) / 2.0 ? "north" : "south"}]
    set toward [expr {$x < ([$die xMin] + [$die xMax]) / 2.0 ? "east" : "west"}]
    set side [pin_side $inst]
    set upright [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
    result macro_[$inst getName] [expr {$upright && $at_half eq $half && $side eq $toward}] \
      "[$inst getOrient] in the $at_half half (target upright, $half), pins facing $side (target $toward)"
  }
  result macro_count_$master [expr {$found > 0}] "$found placed"
}

# Room in front of each partition's pins: no SRAM keep-out within pin_room of the stretch of
# the partition's edge that its pins take, so that the spine's cells and wires can reach them.
if {[dict exists $target pin_room]} {
  set room [dict get $target pin_room]
  set sram_keepouts {}
  foreach master $::flow(macros) {
    foreach inst [instances_of $master] {
      set box [$inst getBBox]
      lappend sram_keepouts [list [$inst getName] [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                                  [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::flow(macros)} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend xs [um [$pin_box xMin]] [um [$pin_box xMax]]
      lappend ys [um [$pin_box yMin]] [um [$pin_box yMax]]
    }
    set side [pin_side $inst]
    set box [$inst getBBox]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    # the pins' stretch, widened by the room at each end
    switch $side {
      east  {set front [list [um [$box xMax]] [expr {$y0 - $room}] [expr {[um [$box xMax]] + $room}] [expr {$y1 + $room}]]}
      west  {set front [list [expr {[um [$box xMin]] - $room}] [expr {$y0 - $room}] [um [$box xMin]] [expr {$y1 + $room}]]}
      north {set front [list [expr {$x0 - $room}] [um [$box yMax]] [expr {$x1 + $room}] [expr {[um [$box yMax]] + $room}]]}
      south {set front [list [expr {$x0 - $room}] [expr {[um [$box yMin]] - $room}] [expr {$x1 + $room}] [um [$box yMin]]]}
      default {set front {0 0 0 0}}
    }
    lassign $front fx0 fy0 fx1 fy1
    set blocking {}
    foreach keepout $sram_keepouts {
      lassign $keepout name kx0 ky0 kx1 ky1
      if {$kx1 > $fx0 + 0.001 && $kx0 < $fx1 - 0.001 && $ky1 > $fy0 + 0.001 && $ky0 < $fy1 - 0.001} {
        lappend blocking $name
      }
    }
    result pin_room_[$inst getName] [expr {$side ne "none" && ![llength $blocking]}] \
      [format "pins on the %s edge over %.1f to %.1f um, %s in the %.0f um before them" $side \
         [expr {$side in {east west} ? $y0 : $x0}] [expr {$side in {east west} ? $y1 : $x1}] \
         [expr {[llength $blocking] ? "keep-outs of [join $blocking {, }]" : "no SRAM keep-out"}] $room]
  }
}

# The derivative's pins keep release 1.1's edges and order along each edge.
# Each pin as name/layer/width/height, in order along its edge; pins at one place keep the
# order of their names.
proc pin_edges_in_order {pins width height} {
  set edges [dict create north {} south {} east {} west {}]
  foreach {name x y shape} $pins {
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$width - $x}]] \
      [list south $y] [list north [expr {$height - $y}]]]] 0 0]
    dict lappend edges $edge [list $name/$shape [expr {$edge in {north south} ? $x : $y}]]
  }
  dict for {edge items} $edges {
    dict set edges $edge [lmap item [lsort -real -index 1 [lsort -dictionary -index 0 $items]] {lindex $item 0}]
  }
  return $edges
}
if {[dict exists $target pin_order]} {
  set handle [open $::top(mapped_pins)]
  set text [read $handle]
  close $handle
  regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> old_width old_height
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set old_pins {}
  foreach {match name layer x0 y0 x1 y1 x y} [regexp -all -inline -- $pattern $text] {
    lappend old_pins $name [expr {$x + ($x0 + $x1) / 2.0}] [expr {$y + ($y0 + $y1) / 2.0}] \
      $layer/[expr {$x1 - $x0}]/[expr {$y1 - $y0}]
  }
  set new_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend new_pins [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] \
      $layer/[$box getDX]/[$box getDY]
  }
  set old_edges [pin_edges_in_order $old_pins $old_width $old_height]
  set new_edges [pin_edges_in_order $new_pins [$die xMax] [$die yMax]]
  foreach edge {north east south west} {
    set old [dict get $old_edges $edge]
    set new [dict get $new_edges $edge]
    set first ""
    for {set index 0} {$index < max([llength $old], [llength $new])} {incr index} {
      if {[lindex $old $index] ne [lindex $new $index]} {
        set first "first difference at place $index: [lindex $old $index] against [lindex $new $index]"
        break
      }
    }
    result pin_order_$edge [expr {$first eq "" && [llength $old] > 0}] \
      "[llength $new] pins on the $edge edge, release 1.1 had [llength $old] in this order, on the same layers and of the same sizes $first"
  }
}

# pins: on their edge and span, each interface group in one run
# The top's pins lie on several edges, which check_channels.py checks.
if {[dict exists $target pin_edge]} {
  set positions {}
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    switch $::flow(pin_edge) {
      east  {set ok [expr {[$box xMax] == [$die xMax]}]; set along $y}
      west  {set ok [expr {[$box xMin] == [$die xMin]}]; set along $y}
      north {set ok [expr {[$box yMax] == [$die yMax]}]; set along $x}
      south {set ok [expr {[$box yMin] == [$die yMin]}]; set along $x}
    }
    lassign $::flow(pin_span) span_a span_b
    set along [um $along]
    if {!$ok || $along < min($span_a, $span_b) - 0.5 || $along > max($span_a, $span_b) + 0.5} {
      lappend off_edge [$bterm getName]
    }
    set base [regsub {\[\d+\]$} [$bterm getName] ""]
    set group ""
    foreach {name bases} $::flow(pin_groups) {
      if {$base in $bases} {
        set group $name
      }
    }
    lappend positions [list $along $group [$bterm getName]]
  }
  result pin_edge [expr {[llength $off_edge] == 0}] \
    "[expr {[llength $positions] - [llength $off_edge]}] of [llength $positions] pins on the $::flow(pin_edge) edge within $::flow(pin_span) [lrange $off_edge 0 4]"
  set runs {}
  set last ""
  foreach position [lsort -real -index 0 $positions] {
    set group [lindex $position 1]
    if {$group ne $last} {
      lappend runs $group
      set last $group
    }
  }
  set ungrouped [expr {"" in $runs}]
  result pin_groups [expr {!$ungrouped && [llength $runs] == [llength [lsort -unique $runs]]}] \
    "groups along the edge: $runs"
}

# scan chains, traced back from each scan output
set scan_cells {}
foreach {plain scan} $::flow(scan_map) {
  lappend scan_cells $scan
}
lappend scan_cells $::flow(fast_capture_master)
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none ""}
}
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "inst"} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

set chained 0
set good_chains 0
foreach chain $::flow(scan_chains) {
  lassign $chain clock in_port out_port
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    result chain_$out_port 0 "port missing or open"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last_flop ""
  set end ""
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set end $driver
      break
    }
    if {$kind ne "inst"} {
      set end open
      break
    }
    set master [[$driver getMaster] getName]
    if {$master in $scan_cells} {
      if {$last_flop eq ""} {
        set last_flop $driver
      }
      incr length
      dict set clocks [clock_port $driver] 1
      set net [[$driver findITerm SCD] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      set end "cell $master"
      break
    }
    if {$net eq "NULL"} {
      set end open
      break
    }
  }
  set last_is_sync [expr {$last_flop ne "" && [is_sync_first_stage $last_flop]}]
  set ok [expr {$end eq $in_port && $length > 0 && [dict keys $clocks] eq [list $clock] && !$last_is_sync}]
  if {$ok} {
    incr good_chains
  }
  incr chained $length
  result chain_$out_port $ok "$length flops from $end, clocks [dict keys $clocks]"
}
# Spare flops, whose clock is tied to a constant, stand outside the chains.
proc tied_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set flops 0
set spare_flops 0
# every flop with a scan data pin counts, whether or not the chains know its master
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
    if {[tied_clock $inst]} {
      incr spare_flops
    } else {
      incr flops
    }
  }
}
result scan_chains [expr {$good_chains == [dict get $target scan_chains] && $chained == $flops && $flops > 0}] \
  "$good_chains sound chains of [dict get $target scan_chains], holding $chained of $flops scan flops; $spare_flops spare flops with a tied clock outside them"

foreach row $pending {
  if {![dict get $row used]} {
    result pending 0 "row [dict get $row key] covers no miss, or gives no reason"
  }
}

puts "check_floorplan: $passed passed, $opened open, $failed failed"
if {$failed} {
  exit 1
}
