# Planned buffer trees for the reset nets

proc pin_point {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no location for [get_full_name $pin]"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Items are {pin x y}. They are cut into the given number of groups of nearly equal size,
# each cut across the wider spread, so that every group is compact.
proc split_groups {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$x_spread >= $y_spread ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round([llength $items] * double($first_groups) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
            [split_groups [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# A tree below the driver pin: the loads are grouped by place, at most max_fanout a group,
# and each group gets a buffer at its centre; the buffers are grouped the same way, level
# by level, until the driver has max_fanout loads or fewer. Pins in direct stay on the
# driver's own net. The tree's buffers and nets are left alone by later repair.
proc build_buffer_tree {driver_pin prefix cells {max_fanout 8} {direct {}}} {
  set net [get_nets -of_objects [get_pins $driver_pin]]
  set direct_names [lmap pin $direct {get_full_name [get_pins $pin]}]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_full_name $pin] ni $direct_names} {
      lappend loads $pin
    }
  }
  set sinks [llength $loads]
  set room [expr {$max_fanout - [llength $direct_names]}]
  set level 0
  set buffers {}
  while {[llength $loads] > $room} {
    set items [lmap pin $loads {concat [list $pin] [pin_point $pin]}]
    set groups [expr {int(ceil(double([llength $items]) / $max_fanout))}]
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    set inputs {}
    set index 0
    foreach group [split_groups $items $groups] {
      set x [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]]) / [llength $group]}]
      set y [expr {([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]]) / [llength $group]}]
      set name ${prefix}_${level}_$index
      set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap item $group {lindex $item 0}] \
                    -location [list $x $y] -buffer_name $name -net_name $name]
      lappend buffers $buffer
      lappend inputs [get_pins [get_full_name $buffer]/A]
      incr index
    }
    puts [format "buffer_tree: %s level %d, %d groups of %s" $prefix $level $groups $cell]
    set loads $inputs
    incr level
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
  }
  set_dont_touch $net
  puts [format "buffer_tree: %s, %d sinks, %d levels, %d buffers, %d driver loads" \
          $prefix $sinks $level [llength $buffers] [expr {[llength $loads] + [llength $direct_names]}]]
  return $buffers
}

# Synthesis buffers a high-fanout net by fanout alone. Its buffers below the driver pin, found
# through buffers and inverters, are taken out, so that a tree can be built by place. The
# inverters stay, as they carry the reset's polarity; each one's output net is returned.
proc unbuffer_cone {driver_pin} {
  set buffers {}
  set inverters {}
  set frontier [list $driver_pin]
  while {[llength $frontier]} {
    set pin [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set net [get_nets -of_objects [get_pins $pin]]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        continue
      }
      set output [get_full_name [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers [get_full_name $cell]
      } else {
        lappend inverters $output
      }
      lappend frontier $output
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "unbuffer_cone: $driver_pin, [llength $buffers] buffers taken out, [llength $inverters] inverters kept"
  return $inverters
}
