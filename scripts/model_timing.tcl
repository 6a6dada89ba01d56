# Port budgets of a top on its own timing model, in a one-cell wrapper as the chip reads it

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set root [file normalize [file dirname [info script]]/..]
set model [setting CHECK_LAYOUT $root/build/handoff/darwen_bem_slow.lib]
set arrival_file [setting MODEL_ARRIVAL $root/build/handoff/darwen_bem_slow_arrival.txt]
set report_file [setting CHECK_REPORT $root/build/checks/model_timing/model_timing.rpt]
set cell_lib [setting MODEL_CELL_LIB $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set block [setting MODEL_BLOCK darwen_bem]
foreach path [list $model $arrival_file $cell_lib] {
  if {![file readable $path]} {
    puts "FAIL model_timing: no file $path"
    exit 1
  }
}
set report_dir [file dirname $report_file]
file mkdir $report_dir

# Interfaces and budgets
# A budget counts from the mean clock arrival at the block's registers, as in the block's own
# SDC. The model's arcs start at the clock port instead, so each delay is moved by that
# arrival: an input arrives that much later and an output is captured that much later.
set interfaces {
  corr_in  {clock clk_sample direction input  max 3.9 min 0.0 ports {corr_valid corr_data[*]}}
  corr_out {clock clk_sample direction output max 3.9 min 0.0 ports {corr_ready}}
  ncr_in   {clock clk_sample direction input  max 3.1 min 0.0 ports {ncr_time[*] ncr_sf_strobe}}
  dac_out  {clock clk_sample direction output max 3.5 min 0.0 ports {dac_i[*] dac_q[*] dac_valid}}
  ahb_in   {clock clk_fabric direction input  max 8.0 min 0.0
            ports {ahb_haddr[*] ahb_hwrite ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
                   ahb_hsel ahb_hready ahb_hwdata[*]}}
  ahb_out  {clock clk_fabric direction output max 8.0 min 0.0 ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}}
}
set budget_file [setting MODEL_BUDGETS ""]
if {$budget_file ne ""} {
  source $budget_file
}

# mean clock arrival at the block's registers, from the hand-off
set arrival [dict create]
set handle [open $arrival_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
    puts "FAIL model_timing: unparsed line in $arrival_file: $line"
    exit 1
  }
  dict set arrival {*}$line
}
close $handle

# model and wrapper
read_liberty $cell_lib
read_liberty $model
set cell [sta::find_liberty_cell $block]
if {$cell eq "NULL" || $cell eq ""} {
  puts "FAIL model_timing: $model holds no cell $block"
  exit 1
}
set ports [dict create]
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set name [get_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $direction $bit]
  } else {
    dict set ports $name [list [list $direction -]]
  }
}
$iterator finish

set wrapper_file $report_dir/${block}_wrapper.v
set handle [open $wrapper_file w]
puts $handle "module ${block}_wrapper ([join [dict keys $ports] {, }]);"
dict for {name bits} $ports {
  set direction [lindex $bits 0 0]
  if {[lindex $bits 0 1] eq "-"} {
    puts $handle "  $direction $name;"
  } else {
    set indices [lmap bit $bits {lindex $bit 1}]
    puts $handle "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
  }
}
puts $handle "  $block u_$block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper_file
link_design ${block}_wrapper

# clocks and environment of the specification, functional mode
create_clock -name clk_sample -period 7.142 [get_ports clk_sample]
set_clock_uncertainty -setup 0.235 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]
create_clock -name clk_fabric -period 16.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.48 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.48 [get_clocks clk_fabric]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# budgets at the ports
foreach {interface spec} $interfaces {
  set clock [dict get $spec clock]
  if {![dict exists $arrival $clock]} {
    fail "$interface: no mean arrival of $clock in $arrival_file"
    continue
  }
  set mean [dict get $arrival $clock]
  set matched {}
  foreach pattern [dict get $spec ports] {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      fail "$interface: port $pattern matches nothing"
    }
    lappend matched {*}$found
  }
  dict set interfaces $interface matched $matched
  if {![llength $matched]} {
    continue
  }
  if {[dict get $spec direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {[dict get $spec max] + $mean}] $matched
    set_input_delay -clock $clock -min [expr {[dict get $spec min] + $mean}] $matched
  } else {
    set_output_delay -clock $clock -max [expr {[dict get $spec max] - $mean}] $matched
    set_output_delay -clock $clock -min [expr {[dict get $spec min] - $mean}] $matched
  }
}

# worst slack of each interface
proc worst_slack {direction ports delay_type} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $side $ports -path_delay $delay_type -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $report_file w]
set header [format "%-9s %-11s %5s %7s %7s %9s %9s" interface clock ports max_ns arrival setup_ns hold_ns]
puts $header
puts $report "# $block port budgets on [file tail $model], mean clock arrival from [file tail $arrival_file]"
puts $report $header
foreach {interface spec} $interfaces {
  if {![dict exists $spec matched] || ![llength [dict get $spec matched]]} {
    continue
  }
  set direction [dict get $spec direction]
  set matched [dict get $spec matched]
  set setup [worst_slack $direction $matched max]
  set hold [worst_slack $direction $matched min]
  set line [format "%-9s %-11s %5d %7.3f %7.3f %9s %9s" $interface [dict get $spec clock] [llength $matched] \
      [dict get $spec max] [dict get $arrival [dict get $spec clock]] \
      [expr {$setup eq "" ? "none" : [format %.3f $setup]}] [expr {$hold eq "" ? "none" : [format %.3f $hold]}]]
  puts $line
  puts $report $line
  foreach {check slack} [list setup $setup hold $hold] {
    if {$slack eq ""} {
      fail "$interface: no timed $check path"
    } elseif {$slack < 0.0} {
      fail [format "%s: %s slack %.3f ns" $interface $check $slack]
    }
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  report_checks $side $matched -path_delay min_max -format full_clock_expanded -digits 3 \
    > $report_dir/$interface.rpt
}
close $report

if {$::failures} {
  puts "FAIL model_timing: $::failures budget checks failed at the slow corner"
  exit 1
}
puts "PASS model_timing: every port budget met on [file tail $model]"
