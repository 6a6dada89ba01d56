# bem_carrier clock tree: each SRAM with its output registers

# The pin on the SRAM's clock net that clocks a register: its own clock pin,
# or the input of the clock gate or buffer that drives it. Empty where the
# register's clock comes from elsewhere.
proc sram_side_pin {register_pin clock_net} {
  set net [get_nets -of_objects $register_pin]
  if {[get_full_name $net] eq $clock_net} {
    return $register_pin
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne "" && [get_full_name $input_net] eq $clock_net} {
        return $input
      }
    }
  }
  return ""
}

# Each SRAM's clock pin and its output registers get a buffer of their own,
# kept through the tree, so that the tree balances them as one branch.
# Registers behind a clock gate join through the gate's clock input.
proc cts_setup {} {
  set ::sram_groups {}
  set ::sram_clock_buffers {}
  foreach master [list $::flow(bank_master) $::flow(queue_master)] {
    foreach inst [instances_of $master] {
      set sram [$inst getName]
      set clock_net [get_full_name [get_nets -of_objects [get_pins $sram/A_CLK]]]
      set loads [dict create [get_full_name [get_pins $sram/A_CLK]] [get_pins $sram/A_CLK]]
      set registers [sram_output_registers $sram]
      set skipped 0
      foreach register $registers {
        set pin [sram_side_pin $register $clock_net]
        if {$pin eq ""} {
          incr skipped
        } else {
          dict set loads [get_full_name $pin] $pin
        }
      }
      if {$skipped} {
        puts "WARNING: $skipped output registers of $sram are clocked from outside its clock net"
      }
      set name [string map {\\ "" [ _ ] _ . _} $sram]
      set buffer [insert_buffer -buffer_cell $::flow(sram_clock_buffer) \
        -load_pins [dict values $loads] -buffer_name ${name}_clock -net_name ${name}_clock]
      set_dont_touch $buffer
      dict set ::sram_clock_buffers $sram [get_full_name $buffer]
      dict set ::sram_groups $sram [concat [list $sram/A_CLK] [lmap pin $registers {get_full_name $pin}]]
      puts "$sram: clock pin and [llength $registers] output registers ([expr {[dict size $loads] - 1}] clock loads) under [get_full_name $buffer]"
    }
  }
}

# largest clock arrival spread in any SRAM group
proc cts_figures {} {
  set worst 0.0
  foreach {sram pins} $::sram_groups {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [pin_clock_arrival $pin]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "%s: clock arrival spread %.3f ns" $sram $spread]
    if {$spread > $::flow(sram_skew)} {
      puts "WARNING: $sram and its output registers are clocked over $::flow(sram_skew) ns apart"
    }
    set worst [expr {max($worst, $spread)}]
  }
  return [list sram_local_skew_ns [format %.3f $worst]]
}
