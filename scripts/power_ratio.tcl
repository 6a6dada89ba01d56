# Standard-cell power of a routed level at idle and at full load, from simulated activity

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

set design [setting DESIGN]
set netlist [setting NETLIST]
set spef [setting SPEF]
set sdc [setting SDC_FILE]
set idle_activity [setting IDLE_ACTIVITY]
set full_activity [setting FULL_ACTIVITY]
set out_dir [setting OUT_DIR]
set limit [setting RATIO_LIMIT 0.15]
set clock_name [setting ACTIVITY_CLOCK clk_sample]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [read [open [setting MACRO_LEFS]]]] "\n"] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [split [string trim [read [open [setting MACRO_LIBS]]]] "\n"] {
  read_liberty $lib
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
# put on the output pin that drives the net of that name in the netlist.
proc apply_activity {path} {
  global clock input_ports nets flop_outputs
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
      set_power_activity -input_ports [dict get $input_ports $name] -activity $activity -duty $duty -clock $clock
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
    set_power_activity -pins $drivers -activity $activity -duty $duty -clock $clock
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
  set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
  return [list $cells [dict get $groups Macro] [dict get $groups Total]]
}

set results {}
foreach {label path} [list idle $idle_activity full $full_activity] {
  set counts [apply_activity $path]
  lassign [power_of $label] cells macros total
  dict set results $label [list $cells $macros $total]
  puts [format "power_ratio: %-4s %s names, %d input ports, %d nets matched (%d of %d flops), %d not in the netlist" \
          $label [dict get $counts names] [dict get $counts ports] [dict get $counts nets] \
          [dict get $counts flops] [llength $flops] [dict get $counts missed]]
  puts [format "power_ratio: %-4s standard cells %.4f mW, macros %.4f mW, total %.4f mW" \
          $label [expr {$cells * 1e3}] [expr {$macros * 1e3}] [expr {$total * 1e3}]]
}

set idle_cells [lindex [dict get $results idle] 0]
set full_cells [lindex [dict get $results full] 0]
if {$full_cells <= 0} {
  puts "power_ratio: FAIL, no standard-cell power at full load"
  exit 1
}
set ratio [expr {$idle_cells / $full_cells}]
set verdict [expr {$ratio <= $limit ? "pass" : "FAIL"}]
puts [format "power_ratio: %s idle/full standard-cell power %.1f%% (limit %.0f%%): %s" \
        $design [expr {100 * $ratio}] [expr {100 * $limit}] $verdict]
if {$verdict ne "pass"} {
  exit 1
}
