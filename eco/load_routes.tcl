# The routes of the changed nets, from the scratch session's DEF, written into the patched
# database. Reading the whole DEF back into a new database instead would change the LEF
# abstract that the finish stage writes.
source [file join [file dirname [info script]] .. flow common.tcl]
read_db $::build_dir/eco_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open $::build_dir/eco_changed.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# NETS section of the scratch DEF, one entry a net
set handle [open $::build_dir/eco_routed_scratch.def]
set text [read $handle]
close $handle
set start [string first "\nNETS " $text]
set text [string range $text $start [string first "\nEND NETS" $text $start]]

set routes [dict create]
set name ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*- (\S+)} $line -> net_name]} {
    set name $net_name
    set paths {}
    if {[dict exists $changed $name]} {
      dict set routes $name {}
    }
  }
  if {$name eq "" || ![dict exists $changed $name]} {
    continue
  }
  if {[regexp {^\s*(?:\+ ROUTED|NEW) (.*?)\s*;?\s*$} $line -> path]} {
    dict lappend routes $name $path
  }
}

set encoder [odb::dbWireEncoder]
set count 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $routes $name]} {
    error "eco: no net or no entry for $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [dict get $routes $name]] == 0} {
    continue
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path [dict get $routes $name] {
    if {![regexp {^(\S+) \( (-?\d+) (-?\d+) \)\s*(.*)$} $path -> layer_name x y rest]} {
      error "eco: unread path of $name: $path"
    }
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    if {[regexp {^\( (\*|-?\d+) (\*|-?\d+) \)$} $rest -> x2 y2]} {
      $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
    } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x1 y1 x2 y2]} {
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {[regexp {^(\S+)$} $rest -> via_name] && [$tech findVia $via_name] ne "NULL"} {
      $encoder addTechVia [$tech findVia $via_name]
    } else {
      error "eco: unread path of $name: $path"
    }
  }
  $encoder end
  incr count
}
puts "eco: routes of $count nets written into the patched database"
write_db $::build_dir/6_eco.odb
write_def $::build_dir/6_eco.def
