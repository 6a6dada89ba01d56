# darwen_bem clock tree figures
#
# The tree builder reads each partition's clock tree delay from its timing
# model and feeds its clock pin that much earlier than the top's registers,
# so no hook is needed to build the tree. These figures show how it came out.

proc cts_figures {} {
  # each SRAM's clock pin against its output registers
  set worst 0.0
  foreach master [list $::top(plan_sram) $::top(terminal_sram)] {
    foreach inst [instances_of $master] {
      set sram [$inst getName]
      set own [pin_clock_arrival $sram/A_CLK]
      set registers [sram_output_registers $sram]
      if {![llength $registers]} {
        puts "WARNING: no output registers found for $sram"
        continue
      }
      set spread 0.0
      foreach pin $registers {
        set spread [expr {max($spread, abs([pin_clock_arrival $pin] - $own))}]
      }
      puts [format "%s: clock %.3f ns, %d output registers within %.3f ns" $sram $own [llength $registers] $spread]
      set worst [expr {max($worst, $spread)}]
    }
  }

  # partition clock pins, which lead the top's registers by their own tree
  set pins {}
  foreach {name orientation column row} $::top(carrier_places) {
    set arrival [pin_clock_arrival $name/clk_sample]
    puts [format "%s/clk_sample: %.3f ns" $name $arrival]
    lappend pins $arrival
  }

  # the top's own sample-clock registers
  set arrivals {}
  foreach pin [all_registers -clock clk_sample -clock_pins] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match *lgcp* $cell] || [string match RM_IHPSG13_* $cell] || $cell eq $::top(carrier_cell)} {
      continue
    }
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list \
    sram_local_skew_ns [format %.3f $worst] \
    carrier_clock_pin_ns [format "%.3f-%.3f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]] \
    top_register_latency_ns [format "%.3f-%.3f" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]]
}

# The plan RAM's clock pin and its output registers share one buffer, kept
# through the tree, as each SRAM in the partition does.
proc cts_setup {} {
  set ::sram_clock_buffers {}
  foreach inst [instances_of $::top(plan_sram)] {
    set sram [$inst getName]
    set clock_net [get_full_name [get_nets -of_objects [get_pins $sram/A_CLK]]]
    set registers {}
    foreach pin [sram_output_registers $sram] {
      if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq $clock_net} {
        lappend registers $pin
      } else {
        puts "WARNING: $pin is clocked from outside the clock net of $sram"
      }
    }
    set name [string map {\\ "" [ _ ] _ . _} $sram]
    set buffer [insert_buffer -buffer_cell $::top(sram_clock_buffer) \
      -load_pins [get_pins [concat [list $sram/A_CLK] $registers]] -buffer_name ${name}_clock -net_name ${name}_clock]
    set_dont_touch $buffer
    dict set ::sram_clock_buffers $sram [get_full_name $buffer]
    puts "$sram: clock pin and [llength $registers] output registers under [get_full_name $buffer]"
  }
}
