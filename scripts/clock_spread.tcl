# Clock latency over the flat hierarchy, grouped by level, branch and sink kind, one corner a session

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

proc give_up {message} {
  puts "FAIL: $message"
  puts "clock_spread: FAIL"
  exit 1
}

set ::failures 0
set root [file normalize [file dirname [info script]]/..]
set top [setting SPREAD_TOP darwen_bem]
set block [setting SPREAD_BLOCK bem_carrier]
set clock [setting SPREAD_CLOCK clk_sample]

array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set corner [setting SPREAD_CORNER slow]
if {![info exists cell_corner($corner)]} {
  give_up "SPREAD_CORNER is $corner, not one of [lsort [array names cell_corner]]"
}

set top_netlist [setting SPREAD_TOP_NETLIST $root/build/$top/final.v]
set block_netlist [setting SPREAD_BLOCK_NETLIST $root/build/$block/final.v]
set sdc [setting SPREAD_SDC $root/constraints/[regsub {_one_lane$} $top {}].func.sdc]
set top_spef [setting SPREAD_TOP_SPEF $root/build/$top/abstract_$corner.spef]
set block_spef [setting SPREAD_BLOCK_SPEF $root/build/$block/abstract_$corner.spef]
set report_dir [setting SPREAD_REPORT_DIR $root/build/clock_spread/$top/$corner]

# sink kinds
# Read-port registers are told by the skew buffer that clocks them. The register names are a
# cross-check on that: a named register on an ordinary tree net means the skew was not built.
# Release 1.3 has no skew buffers, so it is run with SPREAD_READ_REGISTERS set to "none".
set sram_cells [setting SPREAD_SRAM_CELLS RM_IHPSG13_*]
set gate_cells [setting SPREAD_GATE_CELLS *lgcp*]
set skew_buffers [setting SPREAD_SKEW_BUFFERS *_skew\[0-9\]*]
set read_registers [setting SPREAD_READ_REGISTERS {*u_wave_fetch.bank_word* u_scheduler.plan_data_q*}]
if {$read_registers eq "none"} {
  set read_registers {}
}
set intended_skew [setting SPREAD_READ_SKEW 0.12]
set branch_depth [setting SPREAD_BRANCH_DEPTH 3]
set pair_count [setting SPREAD_PAIRS 5]

set with_parasitics [expr {[setting SPREAD_PARASITICS 1] ne "0"}]
set inputs [list $top_netlist $block_netlist $sdc]
if {$with_parasitics} {
  lappend inputs $top_spef $block_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    give_up "no file $path"
  }
}
file mkdir $report_dir

# libraries, the flow platform's copies first, as flat timing reads them
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [setting SPREAD_CELL_LIB_DIR $platform_lib]/sg13g2_stdcell_$cell_corner($corner).lib
set libraries [list $cell_lib]
foreach size {512x32 256x64 64x64} {
  set view RM_IHPSG13_1P_${size}_c2_bm_bist_$macro_corner($corner).lib
  if {[file readable $platform_lib/$view]} {
    lappend libraries $platform_lib/$view
  } else {
    lappend libraries $kit/sg13g2_sram/lib/$view
  }
}
foreach path $libraries {
  if {![file readable $path]} {
    give_up "no file $path"
  }
  read_liberty $path
}
puts "corner $corner: cells $cell_lib, SRAMs $macro_corner($corner)"

read_verilog $block_netlist
read_verilog $top_netlist
if {![link_design $top]} {
  give_up "$top does not link"
}

set copies {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq $block} {
    lappend copies [get_full_name $inst]
  }
}
if {![llength $copies]} {
  give_up "$top holds no instance of $block"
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
if {[get_clocks -quiet $clock] eq ""} {
  give_up "the constraints define no clock $clock"
}
puts "flat: $top with [llength $copies] copies of $block ([join $copies {, }])"

proc latency {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e3} {
    return ""
  }
  return $value
}

# Tree path of a net: the clock tree cells from the clock port down to its driver. A net
# inside a partition copy with no driver of its own continues at the copy's port.
proc tree_path {net} {
  set name [get_full_name $net]
  if {[info exists ::tree_path($name)]} {
    return $::tree_path($name)
  }
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {![get_property $pin is_hierarchical]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    if {[get_ports -quiet $name] ne ""} {
      set ::tree_path($name) {}
      return {}
    }
    set port [get_pins -quiet $name]
    if {$port eq "" || ![get_property $port is_hierarchical]} {
      error "net $name has no driver and leads to no port"
    }
    set path [tree_path [get_nets -of_objects $port]]
    set ::tree_path($name) $path
    return $path
  }
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {[string match $::gate_cells $ref]} {
    set inputs [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
  }
  if {[llength $inputs] != 1} {
    error "the clock of net $name passes $cell_name ($ref), which is no buffer, inverter or clock gate"
  }
  set input_net [get_nets -of_objects [lindex $inputs 0]]
  set ::cell_object($cell_name) $cell
  set ::cell_ref($cell_name) $ref
  set ::cell_input($cell_name) $input_net
  set ::cell_split($cell_name) [expr {[llength [get_pins -quiet -of_objects $input_net -filter "direction==input"]] > 1}]
  set path [concat [tree_path $input_net] [list $cell_name]]
  set ::tree_path($name) $path
  return $path
}

proc copy_of {name} {
  foreach copy $::copies {
    if {[string match $copy/* $name]} {
      return $copy
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The top's branch of a sink: the tree cell at the given depth of splits below the clock
# port, counting a cell whose input net has more than one load as a split.
proc top_branch {path depth} {
  set splits 0
  set last top
  foreach cell $path {
    if {[copy_of $cell] ne ""} {
      break
    }
    if {$::cell_split($cell)} {
      incr splits
      set last $cell
      if {$splits == $depth} {
        break
      }
    }
  }
  return $last
}

# sinks
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  lappend sinks $pin
}
if {![llength $sinks]} {
  give_up "no register is clocked by $clock"
}

set records {}
set gates [dict create]
set untraced 0
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set value [latency $pin]
  if {$value eq ""} {
    fail "$name has no clock arrival"
    continue
  }
  if {[catch {tree_path [get_nets -of_objects $pin]} path]} {
    if {[incr untraced] <= 10} {
      fail "$name: $path"
    }
    continue
  }
  set copy [copy_of $name]
  set level [expr {$copy eq "" ? "top" : "partition"}]
  set driver [lindex $path end]
  set gated 0
  foreach tree_cell $path {
    if {[string match $gate_cells $::cell_ref($tree_cell)]} {
      set gated 1
      dict set gates $tree_cell 1
    }
  }
  if {[string match $sram_cells $ref]} {
    set kind "SRAM clock pin"
  } elseif {$driver ne "" && [string match $skew_buffers [lindex [split $driver /] end]]} {
    set kind "read port"
  } elseif {$gated} {
    set kind "gated flop"
  } else {
    set kind flop
  }
  set branch [expr {$copy eq "" ? [top_branch $path $branch_depth] : $copy}]
  lappend records [dict create pin $name level $level branch $branch kind $kind latency $value \
    driver $driver copy $copy cell [get_full_name $cell] ref $ref]
}
if {$untraced > 10} {
  fail "[expr {$untraced - 10}] more sinks not traced to $clock"
}
if {![llength $records]} {
  give_up "no sink of $clock was traced"
}

# Clock gates are no registers, so flat timing's skew leaves them out, and so does the skew
# here; their own latency is shown as a kind of its own.
set gate_records {}
foreach gate [dict keys $gates] {
  set pin [get_pins -of_objects $::cell_object($gate) -filter "lib_pin_name==CLK"]
  set value [latency $pin]
  if {$value eq ""} {
    fail "clock gate $gate has no clock arrival"
    continue
  }
  set copy [copy_of $gate]
  lappend gate_records [dict create pin [get_full_name $pin] level [expr {$copy eq "" ? "top" : "partition"}] \
    branch [expr {$copy eq "" ? [top_branch [tree_path [get_nets -of_objects $pin]] $branch_depth] : $copy}] \
    kind "clock gate" latency $value copy $copy]
}

# every sink, for the record
set channel [open $report_dir/sinks.txt w]
foreach record [concat $records $gate_records] {
  puts $channel [format "%8.3f  %-9s  %-16s  %-36s  %s" [dict get $record latency] [dict get $record level] \
    [dict get $record kind] [dict get $record branch] [dict get $record pin]]
}
close $channel

# tables
proc figures {records} {
  set values [lmap record $records {dict get $record latency}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $mean $high]
}

proc table {title key records} {
  puts $title
  puts [format "  %-46s %6s %7s %7s %7s %7s" "" sinks min mean max spread]
  set groups [dict create]
  foreach record $records {
    dict lappend groups [join [lmap part $key {dict get $record $part}] ", "] $record
  }
  foreach group [lsort [dict keys $groups]] {
    lassign [figures [dict get $groups $group]] count low mean high
    puts [format "  %-46s %6d %7.3f %7.3f %7.3f %7.3f" $group $count $low $mean $high [expr {$high - $low}]]
  }
}

set everything [concat $records $gate_records]
lassign [figures $records] count low mean high
puts [format "%s sinks %d (registers and SRAM clock pins), %d clock gates apart" $clock $count [llength $gate_records]]
table "latency by level (ns)" level $records
table "latency by branch (ns)" branch $records
table "latency by kind (ns)" kind $everything
table "latency by level and kind (ns)" {level kind} $everything
table "SRAM clock pins by macro (ns)" {level ref} [lmap record $records {
  if {[dict get $record kind] ne "SRAM clock pin"} continue
  set record
}]

# Units under each of the top's branches, to name them
puts "units under the top's branches"
set units [dict create]
foreach record $records {
  if {[dict get $record level] eq "top"} {
    set unit own
    if {[regexp {^\\?([^.]+)\.} [dict get $record cell] -> prefix]} {
      set unit $prefix
    }
    dict set units [dict get $record branch] $unit [expr {[dict exists $units [dict get $record branch] $unit] \
      ? [dict get $units [dict get $record branch] $unit] + 1 : 1}]
  }
}
foreach branch [lsort [dict keys $units]] {
  set counts [lsort -integer -decreasing -stride 2 -index 1 [dict get $units $branch]]
  puts [format "  %-46s %s" $branch [join [lrange $counts 0 7] " "]]
}

# partition clock pins and the copies' own trees
puts "partition clock pins and own insertion (ns)"
foreach copy $copies {
  set pin_latency [latency [get_pins $copy/$clock]]
  set own [lmap record $records {
    if {[dict get $record copy] ne $copy} continue
    expr {[dict get $record latency] - $pin_latency}
  }]
  puts [format "  %-46s pin %7.3f, own tree %7.3f to %7.3f" $copy $pin_latency \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}

# read ports against their own SRAM's clock pin
set read_records {}
foreach record $records {
  if {[dict get $record kind] ne "read port"} {
    if {[matches_any [string map {\\ ""} [dict get $record cell]] $read_registers]} {
      fail "[dict get $record pin] is named as a read-port register but is clocked by [dict get $record driver]"
    }
    continue
  }
  set sram_pin ""
  foreach load [get_pins -quiet -of_objects $::cell_input([dict get $record driver]) -filter "direction==input"] {
    if {[string match $sram_cells [get_property [get_cells -of_objects $load] ref_name]]} {
      set sram_pin $load
    }
  }
  if {$sram_pin eq ""} {
    fail "[dict get $record pin]: its skew buffer [dict get $record driver] shares no net with an SRAM clock pin"
    continue
  }
  dict set record offset [expr {[dict get $record latency] - [latency $sram_pin]}]
  dict set record sram [get_full_name $sram_pin]
  lappend read_records $record
}
if {[llength $read_registers] && ![llength $read_records]} {
  fail "no read-port register hangs on a skew buffer ($skew_buffers)"
}
puts [format "offset of the read ports from their SRAM's clock pin (ns, %.3f intended)" $intended_skew]
if {![llength $read_records]} {
  puts "  no read ports"
}
foreach level {top partition} {
  set offsets [lmap record $read_records {
    if {[dict get $record level] ne $level} continue
    dict get $record offset
  }]
  if {[llength $offsets]} {
    puts [format "  %-46s %6d %7.3f %7.3f %7.3f" $level [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
      [tcl::mathfunc::max {*}$offsets]]
  }
}

# skew, and the pairs that set it
proc describe {record} {
  return [format "%s (%s, %s, %.3f)" [dict get $record pin] [dict get $record level] [dict get $record kind] \
    [dict get $record latency]]
}

proc skew_line {title records} {
  set sorted [lsort -real -index 1 [lmap record $records {list $record [dict get $record latency]}]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  puts [format "skew %-40s %7.3f ns" $title [expr {[dict get $latest latency] - [dict get $earliest latency]}]]
  puts "  latest   [describe $latest]"
  puts "  earliest [describe $earliest]"
}

skew_line "over every sink" $records
skew_line "read ports aside" [lmap record $records {
  if {[dict get $record kind] eq "read port"} continue
  set record
}]
skew_line "read ports and SRAM clock pins aside" [lmap record $records {
  if {[dict get $record kind] in {"read port" "SRAM clock pin"}} continue
  set record
}]

# An estimate of a balanced build: each read-port SRAM's clock pin moved to the mean latency
# of the flops of its level, and its registers with it, at the offset they have now.
foreach level {top partition} {
  set values [lmap record $records {
    if {[dict get $record level] ne $level || [dict get $record kind] ni {flop "gated flop"}} continue
    dict get $record latency
  }]
  set flop_mean($level) [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}]
}
set read_srams [dict create]
set read_offsets [dict create]
foreach record $read_records {
  dict set read_srams [dict get $record sram] 1
  dict set read_offsets [dict get $record pin] [dict get $record offset]
}
skew_line "read-port groups moved to the flops (estimate)" [lmap record $records {
  set level [dict get $record level]
  if {[dict exists $read_offsets [dict get $record pin]]} {
    dict set record latency [expr {$flop_mean($level) + [dict get $read_offsets [dict get $record pin]]}]
  } elseif {[dict exists $read_srams [dict get $record pin]]} {
    dict set record latency $flop_mean($level)
  }
  set record
}]
foreach level {top partition} {
  skew_line "within the $level" [lmap record $records {
    if {[dict get $record level] ne $level} continue
    set record
  }]
}

puts "latest and earliest sinks"
set sorted [lsort -real -index 1 [lmap record $records {list $record [dict get $record latency]}]]
foreach entry [lrange [lreverse $sorted] 0 [expr {$pair_count - 1}]] {
  puts "  late  [describe [lindex $entry 0]]"
}
foreach entry [lrange $sorted 0 [expr {$pair_count - 1}]] {
  puts "  early [describe [lindex $entry 0]]"
}

if {$::failures > 0} {
  puts "clock_spread: FAIL ($::failures)"
  exit 1
}
puts "clock_spread: PASS"
exit 0
