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

# Registers at an SRAM's read port take the scan flop with the shortest setup time. Its set
# pin is tied off by the same tie cell as its reset pin, so only registers without a reset
# qualify.
set fast_master [$db findMaster $::flow(fast_capture_master)]
set fast_replaced 0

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
  set master [dict get $scan_masters $old_name]
  set fast 0
  foreach pattern $::flow(fast_capture) {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      set fast 1
    }
  }
  if {$fast} {
    set reset_driver [lindex [lmap iterm [[dict get $links RESET_B] getITerms] {
      expr {[$iterm isOutputSignal] ? [[$iterm getInst] getMaster] : [continue]}
    }] 0]
    if {$reset_driver eq "" || [$reset_driver getName] ne [lindex $::flow(tie_cells) 0]} {
      error "scan_replace: $name has a reset, so it can't take $::flow(fast_capture_master)"
    }
    set master $fast_master
    lappend links SET_B [dict get $links RESET_B]
    incr fast_replaced
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $links {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
  incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops, $fast_replaced of them by $::flow(fast_capture_master)"
if {[llength $::flow(fast_capture)] && !$fast_replaced} {
  error "scan_replace: no register matches $::flow(fast_capture)"
}
if {[dict size $unmapped]} {
  error "scan_replace: flops without a scan twin: $unmapped"
}
