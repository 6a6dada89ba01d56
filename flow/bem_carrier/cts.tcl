# bem_carrier clock tree: each SRAM with its output registers

# Output registers of an SRAM: the first registers that its data outputs
# reach, through any logic. The queue's read data passes muxes on its way to
# the head slots, so buffers alone would find none of them.
proc sram_registers {sram} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  set seen [dict create $sram 1]
  set queue [get_pins $sram/A_DOUT*]
  while {[llength $queue]} {
    set net [get_nets -quiet -of_objects [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {[dict exists $clock_pins $name]} {
        lappend found [dict get $clock_pins $name]
      } else {
        lappend queue {*}[get_pins -quiet -of_objects $cell -filter "direction==output"]
      }
    }
  }
  return $found
}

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
  foreach master [list $::flow(bank_master) $::flow(queue_master)] {
    foreach inst [instances_of $master] {
      set sram [$inst getName]
      set clock_net [get_full_name [get_nets -of_objects [get_pins $sram/A_CLK]]]
      set loads [dict create [get_full_name [get_pins $sram/A_CLK]] [get_pins $sram/A_CLK]]
      set registers [sram_registers $sram]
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
      if {$master eq $::flow(bank_master)} {
        set direct {}
        foreach pin [dict values $loads] {
          if {[get_property [get_cells -of_objects $pin] ref_name] ne $master
              && [get_property $pin lib_pin_name] eq "CLK"} {
            lappend direct $pin
          }
        }
        delay_register_clocks $direct
        puts "$sram: [llength $direct] output registers clocked $::flow(sram_read_skew) ns after the macro"
      }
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
