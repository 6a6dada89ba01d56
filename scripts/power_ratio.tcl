# Standard-cell power of routed levels at idle and at full load, from simulated activity

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "power_ratio: FAIL, $name is not set"
    exit 1
  }
  return $default
}

proc mw {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

set out_dir [setting OUT_DIR]

# Whole design: the sum of every level's results, judged against the product's bars, which the
# build gives: the whole design's idle over full load, its full-load power and the idle power of
# named levels (LEVEL idle_mW pairs). A level appears once in LEVEL_RESULTS, and each of its
# instances is a row of its file.
if {[info exists ::env(LEVEL_RESULTS)]} {
  set limit [setting RATIO_LIMIT]
  set full_limit_mw [setting FULL_LIMIT_MW]
  set level_idle_limits [setting LEVEL_IDLE_LIMITS]
  if {[llength $level_idle_limits] % 2} {
    puts "power_ratio: FAIL, LEVEL_IDLE_LIMITS is not level and limit pairs: $level_idle_limits"
    exit 1
  }
  set judged {}
  set totals [dict create idle 0.0 full 0.0]
  set instances 0
  set failed 0
  foreach path $::env(LEVEL_RESULTS) {
    if {![file exists $path]} {
      puts "power_ratio: FAIL, no level results in $path"
      exit 1
    }
    set level_idle 0.0
    set level_full 0.0
    set rows 0
    foreach line [split [string trim [read [open $path]]] "\n"] {
      lassign $line level instance idle full
      set level_idle [expr {$level_idle + $idle}]
      set level_full [expr {$level_full + $full}]
      incr rows
    }
    if {!$rows} {
      puts "power_ratio: FAIL, $path is empty"
      exit 1
    }
    puts [format "power_ratio: level %-12s %d instance(s), idle %.4f mW, full %.4f mW, idle/full %.1f%%" \
            $level $rows [expr {$level_idle * 1e3}] [expr {$level_full * 1e3}] [expr {100 * $level_idle / $level_full}]]
    if {[dict exists $level_idle_limits $level]} {
      lappend judged $level
      set level_limit [dict get $level_idle_limits $level]
      set level_verdict [expr {$level_idle * 1e3 <= $level_limit ? "pass" : "FAIL"}]
      puts [format "power_ratio: level %s idle %.4f mW (limit %.1f mW): %s" $level [expr {$level_idle * 1e3}] \
              $level_limit $level_verdict]
      if {$level_verdict ne "pass"} {
        set failed 1
      }
    }
    dict set totals idle [expr {[dict get $totals idle] + $level_idle}]
    dict set totals full [expr {[dict get $totals full] + $level_full}]
    incr instances $rows
  }
  # A bar whose level has no results would pass unjudged.
  foreach level [dict keys $level_idle_limits] {
    if {$level ni $judged} {
      puts "power_ratio: FAIL, no results of level $level for its idle bar"
      set failed 1
    }
  }
  set idle [dict get $totals idle]
  set full [dict get $totals full]
  if {$full <= 0} {
    puts "power_ratio: FAIL, no standard-cell power at full load"
    exit 1
  }
  set ratio [expr {$idle / $full}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  set full_verdict [expr {$full * 1e3 <= $full_limit_mw ? "pass" : "FAIL"}]
  puts [format "power_ratio: whole design, %d instances, idle %.4f mW, full %.4f mW (limit %.2f mW): %s" \
          $instances [expr {$idle * 1e3}] [expr {$full * 1e3}] $full_limit_mw $full_verdict]
  puts [format "power_ratio: whole design idle/full standard-cell power %.1f%% (limit %.0f%%): %s" \
          [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
  if {$verdict ne "pass" || $full_verdict ne "pass" || $failed} {
    exit 1
  }
  exit 0
}

set design [setting DESIGN]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC_FILE]
set instances [setting INSTANCES]
set results [setting RESULTS]
set clock_name [setting ACTIVITY_CLOCK clk_sample]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [read [open [setting MACRO_LEFS]]]] "\n"] {
  read_lef $lef
}
foreach lef [setting BLOCK_LEFS none] {
  if {$lef ne "none"} {
    read_lef $lef
  }
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [split [string trim [read [open [setting MACRO_LIBS]]]] "\n"] {
  read_liberty $lib
}
foreach lib [setting BLOCK_LIBS none] {
  if {$lib ne "none"} {
    read_liberty $lib
  }
}
read_verilog $netlist
link_design $design
read_sdc $sdc
read_spef $spef

set clock [get_clocks $clock_name]
set clock_ports [get_full_name [get_property $clock sources]]

# names of the netlist, looked up once
set input_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports} {
    dict set input_ports $name $port
  }
}
set nets {}
foreach net [get_nets *] {
  dict set nets [get_full_name $net] $net
}
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set flop_outputs {}
foreach flop $flops {
  dict set flop_outputs [get_full_name $flop]/Q 1
}

# Activity is given by flat name. Input ports take it directly, any other name is
# put on the output pin that drives the net of that name in the netlist. Every file
# of one level has the same names, so each file replaces the whole of the one before.
proc apply_activity {path} {
  global clock_name input_ports nets flop_outputs
  set counts [dict create names 0 ports 0 nets 0 flops 0 missed 0]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      puts "power_ratio: FAIL, unreadable line in $path: $line"
      exit 1
    }
    lassign $line name activity duty
    dict incr counts names
    if {[dict exists $input_ports $name]} {
      set_power_activity -input_ports [dict get $input_ports $name] -activity $activity -duty $duty -clock $clock_name
      dict incr counts ports
      continue
    }
    set drivers {}
    if {[dict exists $nets $name]} {
      set drivers [get_pins -quiet -of_objects [dict get $nets $name] -filter "direction == output"]
    }
    if {![llength $drivers]} {
      dict incr counts missed
      continue
    }
    set_power_activity -pins $drivers -activity $activity -duty $duty -clock $clock_name
    dict incr counts nets
    foreach pin $drivers {
      if {[dict exists $flop_outputs [get_full_name $pin]]} {
        dict incr counts flops
      }
    }
  }
  close $handle
  return $counts
}

# Groups of report_power: every row but Macro and Pad is standard cells.
proc power_of {label} {
  global out_dir
  set report $out_dir/power_$label.rpt
  report_power > $report
  set groups {}
  foreach line [split [read [open $report]] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $groups $group]} {
      puts "power_ratio: FAIL, no $group row in $report"
      exit 1
    }
  }
  return $groups
}

# Power by group of cells, for the breakdown in the run records. Cells are grouped by the
# first pattern their name matches; synthesized gates keep no name and fall into the last group.
set power_groups {
  {^u_gate_}                                              "clock gates"
  {^(clkbuf|clkload|cts_)}                                "clock tree"
  {^u_regs[.]}                                            "register block"
  {^u_timebase[.]}                                        "time base"
  {^u_scheduler[.]}                                       "scheduler"
  {^u_terminal[.]}                                        "terminal unit"
  {^u_combiner[.]}                                        "combiner"
  {^(u_bridge|u_ahb)[.]}                                  "bus slave and bridge"
  {^u_reset_}                                             "reset synchronizers"
  {^(part_|wave_|lane_|g_port)}                           "partition ports"
  {^spare_}                                               "spare cells"
  {antenna}                                               "antenna diodes"
  {^(rebuffer|hold|fanout|input|output|load_slew|max_cap|split|wire|rsz)} "buffers and repair"
  {.}                                                     "other logic"
}

proc write_groups {label} {
  global out_dir power_groups
  set scene [sta::cmd_scene]
  set sums [dict create]
  set counts [dict create]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[regexp {^(RM_IHPSG13|bem_carrier)} [get_property $inst ref_name]]} {
      set group "macros and partitions"
    } else {
      foreach {pattern group} $power_groups {
        if {[regexp $pattern $name]} {
          break
        }
      }
    }
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {![string is double -strict $total]} {
      puts "power_ratio: FAIL, no power for $name"
      exit 1
    }
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + $total}]
    dict incr counts $group
  }
  set handle [open $out_dir/groups_$label.txt w]
  puts $handle [format "%-24s %7s %10s" group cells mW]
  foreach group [concat [dict values $power_groups] [list "macros and partitions"]] {
    if {[dict exists $sums $group]} {
      puts $handle [format "%-24s %7d %10.4f" $group [dict get $counts $group] [expr {[dict get $sums $group] * 1e3}]]
    }
  }
  close $handle
}

# The netlist is read once, and each instance of the level gets its own activity in turn.
set rows {}
foreach entry $instances {
  lassign [split $entry :] instance idle_activity full_activity
  if {$full_activity eq ""} {
    puts "power_ratio: FAIL, instance entry $entry is not name:idle:full"
    exit 1
  }
  set cells {}
  foreach {label path} [list idle $idle_activity full $full_activity] {
    set counts [apply_activity $path]
    set groups [power_of ${instance}_$label]
    if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) eq "1"} {
      write_groups ${instance}_$label
    }
    set sequential [dict get $groups Sequential]
    set combinational [dict get $groups Combinational]
    set clock_tree [dict get $groups Clock]
    dict set cells $label [expr {$sequential + $combinational + $clock_tree}]
    puts [format "power_ratio: %s %-4s %s names, %d input ports, %d nets matched (%d of %d flops), %d not in the netlist" \
            $instance $label [dict get $counts names] [dict get $counts ports] [dict get $counts nets] \
            [dict get $counts flops] [llength $flops] [dict get $counts missed]]
    puts "power_ratio: $instance $label standard cells [mw [dict get $cells $label]] mW\
          (sequential [mw $sequential], combinational [mw $combinational], clock [mw $clock_tree]),\
          macros [mw [dict get $groups Macro]] mW"
  }
  set idle [dict get $cells idle]
  set full [dict get $cells full]
  puts [format "power_ratio: %s %s idle/full %.1f%%" $design $instance \
          [expr {$full > 0 ? 100 * $idle / $full : 0}]]
  lappend rows "$design $instance $idle $full"
}

set handle [open $results w]
puts $handle [join $rows "\n"]
close $handle
