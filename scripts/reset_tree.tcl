# The planned reset trees of a routed level: levels, buffers, fanout and the largest delay
# from each tree's root to its sinks, at the slow corner with the level's extraction

source [file join [file dirname [info script]] .. flow common.tcl]
load_hooks place

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set trees [setting RESET_TREES {}]
set max_fanout [setting RESET_TREE_MAX_FANOUT 8]
set spef [setting RESET_TREE_SPEF $::build_dir/abstract_slow.spef]

set ::clock_tree_built 1
load_stage [file tail $::env(CHECK_LAYOUT)] slow
if {![file readable $spef]} {
  puts "FAIL reset_tree: no parasitics $spef"
  exit 1
}
read_spef $spef

# Trees are found by their buffers' names, PREFIX_LEVEL_INDEX.
if {![llength $trees]} {
  foreach cell [get_cells -quiet reset_*] {
    if {[regexp {^(reset_\w+?_tree)_\d+_\d+$} [get_full_name $cell] -> tree] && $tree ni $trees} {
      lappend trees $tree
    }
  }
  if {![llength $trees]} {
    puts "FAIL reset_tree: no reset tree buffers"
    exit 1
  }
}

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$late eq "" || ($fall ne "" && $fall > $late)} {
    set late $fall
  }
  return $late
}

set failed 0
foreach tree $trees {
  set buffers [get_cells -quiet ${tree}_*]
  if {![llength $buffers]} {
    puts "FAIL reset_tree $tree: no buffers"
    incr failed
    continue
  }
  set levels {}
  set widest 0
  set sinks {}
  set names [lmap buffer $buffers {get_full_name $buffer}]
  set roots {}
  foreach buffer $buffers {
    set name [get_full_name $buffer]
    regexp "^${tree}_(\\d+)_" $name -> level
    dict incr levels $level
    set net [get_nets -of_objects [get_pins $name/X]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set widest [expr {max($widest, [llength $loads])}]
    foreach pin $loads {
      if {[get_full_name [get_cells -of_objects $pin]] ni $names} {
        lappend sinks $pin
      }
    }
    set input_net [get_nets -of_objects [get_pins $name/A]]
    set driver [get_pins -of_objects $input_net -filter "direction == output"]
    if {$driver ne "" && [get_full_name [get_cells -of_objects $driver]] ni $names} {
      dict set roots [get_full_name $driver] 1
    }
  }
  if {[dict size $roots] != 1} {
    puts "FAIL reset_tree $tree: [dict size $roots] roots ([dict keys $roots])"
    incr failed
    continue
  }
  set root [lindex [dict keys $roots] 0]
  set root_arrival [arrival [get_pins $root]]
  set largest 0.0
  set farthest ""
  foreach pin $sinks {
    set delay [expr {[arrival $pin] - $root_arrival}]
    if {$delay > $largest} {
      set largest $delay
      set farthest [get_full_name $pin]
    }
  }
  set by_level [join [lmap level [lsort -integer [dict keys $levels]] {format "%d:%d" $level [dict get $levels $level]}] " "]
  puts [format "reset_tree %s: root %s, %d levels (level:buffers %s), %d sinks, fanout at most %d, largest delay %.3f ns to %s" \
          $tree $root [dict size $levels] $by_level [llength $sinks] $widest $largest $farthest]
  if {$widest > $max_fanout} {
    puts "FAIL reset_tree $tree: a buffer drives $widest loads, more than $max_fanout"
    incr failed
  }
}
puts "reset_tree: [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
