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
set limit [setting RATIO_LIMIT 0.15]

# Whole design: the sum of every level's results, judged against the limit. A level
# appears once in LEVEL_RESULTS, and each of its instances is a row of its file.
if {[info exists ::env(LEVEL_RESULTS)]} {
  set totals [dict create idle 0.0 full 0.0]
  set instances 0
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
    dict set totals idle [expr {[dict get $totals idle] + $level_idle}]
    dict set totals full [expr {[dict get $totals full] + $level_full}]
    incr instances $rows
  }
  set idle [dict get $totals idle]
  set full [dict get $totals full]
  if {$full <= 0} {
    puts "power_ratio: FAIL, no standard-cell power at full load"
    exit 1
  }
  set ratio [expr {$idle / $full}]
  set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
  puts [format "power_ratio: whole design, %d instances, idle %.4f mW, full %.4f mW" \
          $instances [expr {$idle * 1e3}] [expr {$full * 1e3}]]
  puts [format "power_ratio: whole design idle/full standard-cell power %.1f%% (limit %.0f%%): %s" \
          [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
  if {$verdict ne "pass"} {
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
