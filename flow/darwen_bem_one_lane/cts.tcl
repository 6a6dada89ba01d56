# darwen_bem_one_lane clock tree: as release 1.4's top, with the partitions' clock pins
# brought to the top's mean latency
source [file join $::flow_dir darwen_bem cts.tcl]

# Middle of the partition's own insertion delay at its slow model's smallest input slew
proc carrier_insertion {} {
  set handle [open [dict get [lindex $::flow(blocks) 0] lib slow]]
  set text [read $handle]
  close $handle
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $text -> delay]} {
      error "no $kind in the partition's slow model"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc top_register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk_sample -clock_pins] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match *lgcp* $cell] || [string match RM_IHPSG13_* $cell] || $cell eq $::top(carrier_cell)
        || [string match $::flow(fast_capture) [get_full_name [get_cells -of_objects $pin]]]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The tree builder sets each partition's clock pin so that the partition's latest register
# meets the top's earliest, which leaves the partitions' registers about 0.15 ns ahead of the
# top's on average. Buffers in front of each clock pin bring the partition's middle insertion
# to the top's mean register latency.
proc balance_blocks {} {
  estimate_parasitics -placement
  set insertion [carrier_insertion]
  set target [expr {[top_register_mean] - $insertion}]
  set tolerance [expr {$::flow(cts_max_skew) / 2.0}]
  foreach {name orientation column row} $::top(carrier_places) {
    set pin [get_pins $name/clk_sample]
    set added 0
    set arrival [pin_clock_arrival $pin]
    while {$arrival < $target - $tolerance && $added < $::flow(read_skew_max_padding)} {
      set buffer [insert_buffer -buffer_cell $::flow(sram_skew_buffer) -load_pins $pin \
        -buffer_name ${name}_clock_balance$added -net_name ${name}_clock_balance$added]
      set_dont_touch $buffer
      incr added
      estimate_parasitics -placement
      set arrival [pin_clock_arrival $pin]
    }
    puts [format "%s/clk_sample: %d balance buffers, %.3f ns against %.3f ns (top's mean less %.3f ns inside)" \
      $name $added $arrival $target $insertion]
    if {$arrival < $target - $tolerance} {
      error "$name/clk_sample is still [format %.3f [expr {$target - $arrival}]] ns early after $added buffers"
    }
  }
}
