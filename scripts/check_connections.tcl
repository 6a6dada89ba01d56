# Supply pins and signal routing of a level's final database

if {![info exists ::env(CHECK_LAYOUT)] || ![info exists ::env(CHECK_REPORT)]} {
  puts "check_connections: CHECK_LAYOUT and CHECK_REPORT must be set"
  exit 1
}
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  puts "check_connections: $layout is missing"
  exit 1
}
read_db $layout
set block [ord::get_db_block]

# supply pins: on a supply net
set unconnected 0
set unconnected_example none
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      set unconnected_example [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}

# supply nets: wired, and in one piece with every pin on them
set supply_nets 0
set broken_supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  set name [$net getName]
  set error_file $::env(CHECK_REPORT).$name.grid
  file delete -force $error_file
  if {![llength [$net getSWires]]} {
    lappend broken_supplies $name
  } elseif {[catch {check_power_grid -net $name -error_file $error_file} connected] || $connected != 1} {
    lappend broken_supplies $name
  } elseif {[file exists $error_file] && [file size $error_file] > 0} {
    lappend broken_supplies $name
  }
}

# Signal nets with two or more pins and no wire. An open inside a routed net is
# left to the sign-off routing check.
set unrouted 0
set unrouted_example none
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
    set unrouted_example [$net getName]
  }
}

set handle [open $::env(CHECK_REPORT) w]
puts $handle "stage connections"
puts $handle "unconnected_supply_pins $unconnected"
puts $handle "supply_nets $supply_nets"
puts $handle "broken_supply_nets [llength $broken_supplies]"
puts $handle "unrouted_nets $unrouted"
puts $handle "example_unconnected_supply_pin [string map {" " _} $unconnected_example]"
puts $handle "example_broken_supply_net [string map {" " _} [expr {[llength $broken_supplies] ? [lindex $broken_supplies 0] : "none"}]]"
puts $handle "example_unrouted_net [string map {" " _} $unrouted_example]"
close $handle
puts [read [set handle [open $::env(CHECK_REPORT)]]][close $handle]
