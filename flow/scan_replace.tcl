# Every flop becomes its scan twin
#
# The kit's scan flops have two pins more than the plain ones, so the master
# can't be swapped in place: each flop is rebuilt under its own name with its
# old connections, and its scan enable goes to the scan enable port. The scan
# data pins stay open until the chains are stitched after global placement.
# This must run before the power grid is built.

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $::flow(scan_enable)]
if {$enable_port eq "NULL"} {
  error "scan enable port $::flow(scan_enable) is missing"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::flow(scan_enable)]
  $enable_port connect $enable_net
}

set scan_masters {}
foreach {plain scan} $::flow(scan_map) {
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan flop $scan is not in the libraries"
  }
  dict set scan_masters $plain $master
}

set replaced 0
set unmapped {}
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  set old_name [$old_master getName]
  if {![dict exists $scan_masters $old_name]} {
    if {[$old_master findMTerm CLK] ne "NULL" && [$old_master findMTerm D] ne "NULL"
        && [$old_master findMTerm SCD] eq "NULL"} {
      dict incr unmapped $old_name
    }
    continue
  }
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $scan_masters $old_name] $name]
  foreach {pin net} $links {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops"
if {[dict size $unmapped]} {
  error "scan_replace: flops without a scan twin: $unmapped"
}
