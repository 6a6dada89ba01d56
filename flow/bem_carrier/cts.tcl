# bem_carrier clock tree: each SRAM with its output registers

# Output registers of an SRAM: flops whose data input its data outputs drive,
# straight or through repair buffers.
proc sram_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *buf* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}

# Each SRAM's clock pin and its output registers get a buffer of their own,
# kept through the tree, so that the tree balances them as one branch.
proc cts_setup {} {
  set ::sram_groups {}
  foreach master [list $::flow(bank_master) $::flow(queue_master)] {
    foreach sram [instances_of $master] {
      set clock_net [[$sram findITerm A_CLK] getNet]
      set pins [list "[$sram getName]/A_CLK"]
      set skipped 0
      foreach register [sram_registers $sram] {
        if {[[$register findITerm CLK] getNet] eq $clock_net} {
          lappend pins "[$register getName]/CLK"
        } else {
          incr skipped
        }
      }
      if {$skipped} {
        puts "WARNING: $skipped output registers of [$sram getName] are on another clock net"
      }
      set name [string map {\\ "" [ _ ] _ . _} [$sram getName]]
      set buffer [insert_buffer -buffer_cell $::flow(sram_clock_buffer) \
        -load_pins [get_pins $pins] -buffer_name ${name}_clock -net_name ${name}_clock]
      set_dont_touch $buffer
      dict set ::sram_groups [$sram getName] $pins
      puts "[$sram getName]: clock pin and [expr {[llength $pins] - 1}] output registers under [get_full_name $buffer]"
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
