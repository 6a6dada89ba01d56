# Flat timing of darwen_bem with the partitions' own netlists and parasitics, slow corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

set ::failures 0
set root [file normalize [file dirname [info script]]/..]
set top [setting FLAT_TOP darwen_bem]
set block [setting FLAT_BLOCK bem_carrier]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/darwen_bem/final.v]
set block_netlist [setting FLAT_BLOCK_NETLIST $root/build/bem_carrier/final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/darwen_bem/final.spef]
set block_spef [setting FLAT_BLOCK_SPEF $root/build/bem_carrier/final.spef]
set sdc [setting FLAT_SDC $root/constraints/darwen_bem.func.sdc]
set clock [setting FLAT_CLOCK clk_sample]
set latency_limit [setting FLAT_LATENCY_LIMIT 5.1]
set skew_limit [setting FLAT_SKEW_LIMIT 0.7]
set local_skew_limit [setting FLAT_LOCAL_SKEW_LIMIT 0.2]
set report_dir [setting FLAT_REPORT_DIR $root/build/darwen_bem/flat_timing]

# Parasitics may be left out only on purpose, for a netlist that has none yet.
set with_parasitics [expr {[setting FLAT_PARASITICS 1] ne "0"}]
set inputs [list $top_netlist $block_netlist $sdc]
if {$with_parasitics} {
  lappend inputs $top_spef $block_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    puts "FAIL: no file $path"
    exit 1
  }
}
file mkdir $report_dir

# libraries, slow corner
# The flow and sign-off read the flow platform's copy of the cell library and of a macro's view
# where it has one, so this does too. The kit's own cell library is a later revision and reads
# about 0.35 ns slower on the partition's worst path; FLAT_CELL_LIB selects it.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty [setting FLAT_CELL_LIB $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach size {512x32 256x64 64x64} {
  set view RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  if {[file readable $platform_lib/$view]} {
    read_liberty $platform_lib/$view
  } else {
    read_liberty $kit/sg13g2_sram/lib/$view
  }
}

# both levels, linked flat
read_verilog $block_netlist
read_verilog $top_netlist
link_design $top

set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $block} {
    lappend copies [get_full_name $inst]
  }
}
if {[llength $copies] == 0} {
  puts "FAIL: $top holds no instance of $block"
  exit 1
}

if {$with_parasitics} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $block_spef
  }
}

set ::clock_tree_built 1
read_sdc $sdc
puts "flat: $top with [llength $copies] copies of $block ([join $copies {, }])"

# slack
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $report_dir/hold.rpt
proc reported_number {file command} {
  eval $command > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9]+\.[0-9]+)\s*$} [string trim $text] -> value]} {
    puts "FAIL: no figure in the output of '$command': $text"
    exit 1
  }
  return $value
}
set setup [reported_number $report_dir/setup_worst.txt {report_worst_slack -max -digits 3}]
set hold [reported_number $report_dir/hold_worst.txt {report_worst_slack -min -digits 3}]
set tns [reported_number $report_dir/setup_tns.txt {report_tns -max -digits 3}]
puts [format "worst setup slack %8.3f ns, total %10.3f ns" $setup $tns]
puts [format "worst hold slack  %8.3f ns" $hold]
if {$setup < 0} {
  fail "setup slack [format %.3f $setup] ns"
}
if {$hold < 0} {
  fail "hold slack [format %.3f $hold] ns"
}

# sample-clock sinks, clock gates aside
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {$cell ne "" && [string match *lgcp* [get_property $cell name]]} {
    continue
  }
  lappend sinks $pin
}
if {[llength $sinks] == 0} {
  puts "FAIL: no register is clocked by $clock"
  exit 1
}

set channel [open $report_dir/clock_arrivals.txt w]
set latest -1e9
set earliest 1e9
foreach pin $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set arrival([get_full_name $pin]) $late
  puts $channel [format "%-70s %8.3f %8.3f" [get_full_name $pin] $late $early]
  if {$late > $latest} {
    set latest $late
    set latest_pin [get_full_name $pin]
  }
  if {$late < $earliest} {
    set earliest $late
    set earliest_pin [get_full_name $pin]
  }
}
close $channel
set skew [expr {$latest - $earliest}]
puts [format "%s sinks %d, insertion %.3f to %.3f ns" $clock [llength $sinks] $earliest $latest]
puts "  latest  $latest_pin"
puts "  earliest $earliest_pin"
puts [format "%s skew %.3f ns" $clock $skew]
if {$latest > $latency_limit} {
  fail [format "insertion delay %.3f ns at %s, limit %.1f" $latest $latest_pin $latency_limit]
}
if {$skew > $skew_limit} {
  fail [format "skew %.3f ns, limit %.2f" $skew $skew_limit]
}

# local skew: each SRAM's clock pin against the first registers that its outputs reach
foreach pin [all_registers -clock_pins] {
  set register_clock([get_full_name [get_cells -of_objects $pin]]) [get_full_name $pin]
}

proc first_registers {sram} {
  global register_clock
  set found {}
  set seen [dict create $sram 1]
  set queue [get_pins $sram/A_DOUT*]
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $load]
      set name [get_full_name $inst]
      if {[dict exists $seen $name] || [get_lib_cells -of_objects $inst] eq ""} {
        continue
      }
      dict set seen $name 1
      if {[info exists register_clock($name)]} {
        lappend found $register_clock($name)
      } else {
        lappend queue {*}[get_pins -of_objects $inst -filter "direction==output"]
      }
    }
  }
  return $found
}

set srams 0
foreach inst [get_cells -hierarchical *] {
  if {![string match RM_IHPSG13_* [get_property $inst ref_name]]} {
    continue
  }
  incr srams
  set name [get_full_name $inst]
  set own [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set registers [first_registers $name]
  if {[llength $registers] == 0} {
    fail "$name: no output registers found"
    continue
  }
  set worst 0.0
  foreach pin $registers {
    set offset [expr {[get_property [get_pins $pin] arrival_max_rise] - $own}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "  %-70s clock %6.3f ns, %3d output registers, local skew %+.3f ns" $name $own [llength $registers] $worst]
  if {abs($worst) > $local_skew_limit} {
    fail [format "%s local skew %.3f ns, limit %.2f" $name $worst $local_skew_limit]
  }
}
puts "SRAMs checked: $srams"

if {$::failures > 0} {
  puts "flat timing: FAIL ($::failures)"
  exit 1
}
puts "flat timing: PASS"
exit 0
