# bem_carrier_one_lane floorplan: release 1.4's, with the one lane's two banks
source [file join $::flow_dir bem_carrier floorplan.tcl]

# The lane's even bank sits along the north edge and its odd bank along the south edge, pins
# facing inward toward the fetch between them; the queue stands upright on the west (outer)
# edge with its pins facing east, as in release 1.4.
proc place_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $::flow(core_area) core_x0 core_y0 core_x1 core_y1
  set halo $::flow(halo)

  set queues [instances_of $::flow(queue_master)]
  set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [instances_of $::flow(bank_master)]]
  if {[llength $queues] != 1 || [llength $banks] != 2} {
    error "expected one queue and two banks, found [llength $queues] and [llength $banks]"
  }
  foreach inst $banks {
    if {[lane_of $inst] != 0} {
      error "bank [$inst getName] is not lane 0's"
    }
  }

  set queue [lindex $queues 0]
  set queue_w [expr {[[$queue getMaster] getHeight] / double($dbu)}]
  set queue_h [expr {[[$queue getMaster] getWidth] / double($dbu)}]
  set queue_y [snap [expr {($core_y0 + $core_y1 - $queue_h) / 2}] 0.42]
  place_sram $queue $core_x0 $queue_y R90

  set bank_master [[lindex $banks 0] getMaster]
  set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
  set west_x [snap [expr {$core_x0 + $queue_w + 2 * $halo}] 0.48 ceil]
  set north_y [snap [expr {$core_y1 - $bank_h}] 0.42 floor]
  place_sram [lindex $banks 0] $west_x $north_y R0
  place_sram [lindex $banks 1] $west_x $core_y0 MX
}
