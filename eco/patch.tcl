# Connections of a metal-only change on a routed database; the touched nets lose their wires
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set touched [dict create]

set handle [open $::env(ECO_TABLE)]
set lines [split [read $handle] "\n"]
close $handle
set count 0
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Fields are split by hand, since Tcl's list reading would drop the escapes in bus names.
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> inst_name pin net_name]} {
    error "eco: unreadable line '$line'"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_NEW_NETS) $net_name]} {
      error "eco: no net $net_name, and new nets match $::env(ECO_NEW_NETS)"
    }
    set net [odb::dbNet_create $block $net_name]
    puts "eco: new net $net_name"
  }
  # Spares and their tie nets are dont_touch, which odb enforces on every edit.
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $net_name 1
  incr count
}

# A touched net is routed again whole, so its old wires go.
set names [lsort [dict keys $touched]]
foreach name $names {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco: $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL"} {
    if {[above_metal4 $net]} {
      error "eco: $name has wires above Metal4, which would change a frozen mask"
    }
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $::build_dir/eco_touched.txt w]
puts $handle [join $names "\n"]
close $handle
puts "eco: $count connections, [llength $names] nets touched"

write_db $::build_dir/eco_patched.odb
write_def $::build_dir/eco_patched.def
