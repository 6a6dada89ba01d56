# Flat timing of a top with its partitions' own netlists and parasitics, one corner a session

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

# One corner is loaded at a time, because with several loaded a session mixes their clock
# latencies. The SRAMs have no fast view at -40 C, so the fast corner takes their -55 C one.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner [setting FLAT_CORNER slow]
if {![info exists cell_corner($corner)]} {
  puts "FAIL: FLAT_CORNER is $corner, not one of [lsort [array names cell_corner]]"
  exit 1
}

set top_netlist [setting FLAT_TOP_NETLIST $root/build/darwen_bem/final.v]
set block_netlist [setting FLAT_BLOCK_NETLIST $root/build/bem_carrier/final.v]
set sdc [setting FLAT_SDC $root/constraints/darwen_bem.func.sdc]
set clocks [setting FLAT_CLOCKS {clk_sample clk_fabric}]
set clock [setting FLAT_CLOCK clk_sample]
set latency_limit [setting FLAT_LATENCY_LIMIT 5.1]
set skew_limit [setting FLAT_SKEW_LIMIT 0.7]
set local_skew_limit [setting FLAT_LOCAL_SKEW_LIMIT 0.2]
set report_dir [setting FLAT_REPORT_DIR $root/build/flat_timing/$corner]

# Parasitics are each level's extraction at this corner, written by its abstract stage. The
# kit's extraction rules hold one corner, so the capacitance unit is scaled (1.12 pF slow, 1
# typical, 0.88 fast) with the resistance as it is, as sign-off does with the same rules.
set top_spef [setting FLAT_TOP_SPEF $root/build/$top/abstract_$corner.spef]
set block_spef [setting FLAT_BLOCK_SPEF $root/build/$block/abstract_$corner.spef]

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

# libraries
# The flow and sign-off read the flow platform's copy of the cell library and of a macro's view
# where it has one, so this does too. The kit's own cell library is a later revision with wider
# pin capacitance ranges, which read about 0.37 ns slower on the partition's worst path at the
# slow corner. FLAT_CELL_LIB_DIR selects its folder.
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [setting FLAT_CELL_LIB_DIR $platform_lib]/sg13g2_stdcell_$cell_corner($corner).lib
set macro_libs {}
foreach size {512x32 256x64 64x64} {
  set view RM_IHPSG13_1P_${size}_c2_bm_bist_$macro_corner($corner).lib
  if {[file readable $platform_lib/$view]} {
    lappend macro_libs $platform_lib/$view
  } else {
    lappend macro_libs $kit/sg13g2_sram/lib/$view
  }
}
foreach path [concat [list $cell_lib] $macro_libs] {
  if {![file readable $path]} {
    puts "FAIL: no file $path"
    exit 1
  }
  read_liberty $path
}
puts "corner $corner: cells $cell_lib, SRAMs $macro_corner($corner)"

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
  puts "corner $corner: parasitics $top_spef, $block_spef"
} else {
  puts "corner $corner: no parasitics"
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

# slack by capturing clock
proc worst_path {delay args} {
  set worst ""
  foreach path_end [sta::find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}
foreach name $clocks {
  set slack {}
  foreach delay {max min} {
    set path_end [worst_path $delay -to [get_clocks $name]]
    if {$path_end eq ""} {
      puts "FAIL: no $delay path is captured by $name"
      exit 1
    }
    lappend slack [get_property $path_end slack]
    puts "  $name $delay: [get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
  }
  puts [format "%s setup slack %8.3f ns, hold slack %8.3f ns" $name {*}$slack]
}

# Raw reset bounds: the worst path from each reset port, against the margin that the reset
# tree is planned for. The bounds are the constraints' set_max_delay from the ports.
set reset_ports [setting FLAT_RESET_PORTS {rst_sample_n rst_fabric_n}]
set reset_margin [setting FLAT_RESET_MARGIN 2.0]
foreach port $reset_ports {
  set path_end [worst_path max -from [get_ports $port]]
  if {$path_end eq ""} {
    puts "FAIL: no path from $port"
    exit 1
  }
  set slack [get_property $path_end slack]
  puts [format "reset %s slack %8.3f ns to %s (margin %.1f)" $port $slack \
          [get_full_name [get_property $path_end endpoint]] $reset_margin]
  if {$slack < $reset_margin} {
    fail [format "reset bound from %s, slack %.3f ns under the margin of %.1f" $port $slack $reset_margin]
  }
}

# Paths across the partitions' edges, each with the net where it crosses. The top's sign-off
# times these against the partition's timing view, so these figures are the ones to compare.
proc crossing_net {path_end copies direction} {
  set inside ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set in_copy 0
    foreach copy $copies {
      if {[string match $copy/* $name]} {
        set in_copy 1
      }
    }
    if {$in_copy && ($direction eq "out" || $inside eq "")} {
      set inside $pin
    }
    if {$in_copy && $direction eq "in"} {
      break
    }
  }
  if {$inside eq ""} {
    return "?"
  }
  return [get_full_name [get_nets -of_objects $inside]]
}

foreach direction {in out} pin_direction {input output} {
  set edge_pins {}
  foreach copy $copies {
    foreach pin [get_pins $copy/* -filter "direction==$pin_direction"] {
      if {[get_full_name $pin] ne "$copy/$clock"} {
        lappend edge_pins $pin
      }
    }
  }
  set channel [open $report_dir/boundary_hold_$direction.txt w]
  set first none
  foreach path_end [sta::find_timing_paths -path_delay min -through $edge_pins -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    set line [format "%8.3f  %s  %s  %s" [get_property $path_end slack] [crossing_net $path_end $copies $direction] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    puts $channel $line
    if {$first eq "none"} {
      set first $line
    }
  }
  close $channel
  puts "boundary hold $direction: $first"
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
set worst_local 0.0
set worst_local_sram ""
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
  if {abs($worst) >= abs($worst_local)} {
    set worst_local $worst
    set worst_local_sram $name
  }
  if {abs($worst) > $local_skew_limit} {
    fail [format "%s local skew %.3f ns, limit %.2f" $name $worst $local_skew_limit]
  }
}
puts "SRAMs checked: $srams"
puts [format "%s local skew at SRAMs %+.3f ns, %s" $clock $worst_local $worst_local_sram]

if {$::failures > 0} {
  puts "flat timing: FAIL ($::failures)"
  exit 1
}
puts "flat timing: PASS"
exit 0
