# Shared set-up of the layout stages

# environment
if {![info exists ::env(DESIGN)]} {
  error "DESIGN is not set (bem_carrier or darwen_bem)"
}
set ::design $::env(DESIGN)
set ::build_dir "build/$::design"
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set ::build_dir $::env(BUILD_DIR)
}
set ::threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set ::threads $::env(THREADS)
}
set_thread_count $::threads
file mkdir $::build_dir
set ::flow_dir [file dirname [file normalize [info script]]]
set ::level_dir [file join $::flow_dir $::design]

# kit views
set ::flow(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::flow(sram_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::flow(tech_lef) $::flow(platform)/lef/sg13g2_tech.lef
set ::flow(cell_lef) $::flow(platform)/lef/sg13g2_stdcell.lef
set ::flow(cell_gds) $::flow(platform)/gds/sg13g2_stdcell.gds
set ::flow(layer_map) $::flow(platform)/sg13g2.map
set ::flow(rc_script) $::flow(platform)/setRC.tcl
set ::flow(rcx_rules) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set ::flow(cell_lib_dir) $::flow(platform)/lib
array set ::cell_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set ::macro_corner {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}

# defaults that a level's settings may change
set ::flow(corners) {slow fast}
set ::flow(netlist) $::build_dir/synth.v
set ::flow(sdc) constraints/$::design.sdc
set ::flow(sdc_free_ports) {}
set ::flow(site) CoreSite
set ::flow(macros) {}
set ::flow(blocks) {}
set ::flow(dont_use) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::flow(tracks) {
  Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
  Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28}
}
set ::flow(min_layer) Metal2
set ::flow(max_layer) Metal5
set ::flow(halo) 20.0
set ::flow(row_halo) 20.0
set ::flow(pdn_pins) {}
set ::flow(pdn_rail_width) 0.44
set ::flow(pdn_strap) {TopMetal1 2.2 75.6 13.6}
set ::flow(pdn_starts_with) GROUND
set ::flow(tap_cell) ""
set ::flow(tap_distance) 60
set ::flow(place_density) 0.65
set ::flow(setup_margin) 0.0
set ::flow(hold_margin) 0.1
set ::flow(hold_setup_margin) 0.0
set ::flow(sram_hold_margin) 0.1
set ::flow(sram_clock_pin) A_CLK
set ::flow(read_skew_masters) {RM_IHPSG13_1P_512x32_c2_bm_bist}
set ::flow(sram_read_skew) 0.12
set ::flow(sram_skew_buffer) sg13g2_buf_8
set ::flow(read_skew_rebalance) 0
set ::flow(read_skew_max_padding) 6
set ::flow(cts_cluster_size) 8
set ::flow(cts_cluster_diameter) 60
set ::flow(cts_buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::flow(cts_max_skew) ""
set ::flow(grt_adjustment) {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set ::flow(antenna_cell) sg13g2_antennanp
set ::flow(route_rounds) 3
set ::flow(antenna_rounds) 3
set ::flow(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::flow(tie_cells) {sg13g2_tiehi sg13g2_tielo}
set ::flow(scan_map) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::flow(scan_enable) scan_en
set ::flow(fast_capture) {}
set ::flow(fast_capture_master) sg13g2_sdfbbp_1
set ::flow(scan_chains) {}
set ::flow(sync_first_stages) {}
set ::flow(abstract_corners) {slow typ fast}
set ::flow(finish_from) 6_route.odb

# options of the router beyond OpenROAD's, where the build names them
if {[info exists ::env(TOOL_HOOKS)] && $::env(TOOL_HOOKS) ne ""} {
  source $::env(TOOL_HOOKS)
}

# level settings, an optional override (test cases), and other inputs
source [file join $::level_dir settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
if {[info exists ::env(NETLIST)] && $::env(NETLIST) ne ""} {
  set ::flow(netlist) $::env(NETLIST)
}
if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set ::flow(sdc) $::env(SDC_FILE)
}

# A kit macro's view: the flow platform's copy comes first, as at sign-off.
proc macro_view {name kind {corner ""}} {
  switch $kind {
    lef {set tail lef/$name.lef}
    gds {set tail gds/$name.gds}
    lib {set tail lib/${name}_$::macro_corner($corner).lib}
  }
  foreach dir [list $::flow(platform) $::flow(sram_dir)] {
    if {[file exists $dir/$tail]} {
      return $dir/$tail
    }
  }
  error "no $kind view of $name"
}

proc read_views {corners} {
  read_lef $::flow(tech_lef)
  read_lef $::flow(cell_lef)
  foreach macro $::flow(macros) {
    read_lef [macro_view $macro lef]
  }
  foreach block $::flow(blocks) {
    read_lef [dict get $block lef]
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::flow(cell_lib_dir)/sg13g2_stdcell_$::cell_corner($corner).lib
    foreach macro $::flow(macros) {
      read_liberty -corner $corner [macro_view $macro lib $corner]
    }
    foreach block $::flow(blocks) {
      read_liberty -corner $corner [dict get $block lib $corner]
    }
  }
}

# The flow's copy of the constraints leaves the case analysis off the free
# ports.
proc flow_sdc {} {
  if {![llength $::flow(sdc_free_ports)]} {
    return $::flow(sdc)
  }
  set handle [open $::flow(sdc)]
  set lines [split [read $handle] "\n"]
  close $handle
  set copy $::build_dir/flow.sdc
  set handle [open $copy w]
  foreach line $lines {
    set held 0
    foreach port $::flow(sdc_free_ports) {
      if {[string match "set_case_analysis *get_ports*$port*" [string trim $line]]} {
        set held 1
      }
    }
    if {$held} {
      puts $handle "# left free in the flow: $line"
    } else {
      puts $handle $line
    }
  }
  close $handle
  return $copy
}

# functional figures with the free ports held at 0
proc held_figures {} {
  if {![llength $::flow(sdc_free_ports)]} {
    return {}
  }
  foreach port $::flow(sdc_free_ports) {
    set_case_analysis 0 [get_ports $port]
  }
  set figures [list held_setup_wns_ns [format %.3f [expr {min(0.0, [sta::worst_slack -max])}]] \
                    held_setup_tns_ns [format %.3f [sta::total_negative_slack -max]] \
                    held_hold_worst_slack_ns [format %.3f [sta::worst_slack -min]]]
  foreach port $::flow(sdc_free_ports) {
    unset_case_analysis [get_ports $port]
  }
  return $figures
}

proc read_constraints {} {
  read_sdc [flow_sdc]
  source $::flow(rc_script)
  set_dont_use $::flow(dont_use)
}

# Loads the views and the database of an earlier stage; behind the tree the
# clocks are propagated.
proc load_stage {odb {corners ""}} {
  if {$corners eq ""} {
    set corners $::flow(corners)
  }
  read_views $corners
  read_db $::build_dir/$odb
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extraction of a routed database for one corner, written to a SPEF and read back
# The platform's RC script, which the stages source for their estimates, leaves a
# tenth of the technology LEF's via resistance in the database, so the LEF's is
# set again first. The kit's extraction rules have one corner: maximum and
# minimum RC are the nominal capacitance with 12% added or taken off, by the
# SPEF's capacitance unit, which is the spread that sign-off gives the same
# rules. Resistance stays nominal.
proc extract_corner {corner spef} {
  set handle [open $::flow(tech_lef)]
  set lef_text [read $handle]
  close $handle
  set cut_layers 0
  set layer ""
  foreach line [split $lef_text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr cut_layers
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
  if {$cut_layers == 0} {
    error "no cut layer with a resistance in $::flow(tech_lef)"
  }
  puts "extract_corner: via resistance of $cut_layers cut layers from the technology LEF"

  extract_parasitics -ext_model_file $::flow(rcx_rules)
  set nominal ${spef}.nominal
  write_spef $nominal
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  if {[regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT $scale PF" text] != 1} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set handle [open $spef w]
  puts -nonewline $handle $text
  close $handle
  file delete $nominal
  read_spef $spef
}

# Hold repair
# Hold into an SRAM read up to 0.1 ns worse on extracted wires than on the
# estimate, so each SRAM clock pin carries sram_hold_margin of extra hold
# uncertainty while hold is repaired. A pin's uncertainty replaces its clock's,
# so the clock's is measured first, as the slack gained with the pin's at zero.
proc sram_hold_slack {name} {
  set paths [find_timing_paths -path_delay min -to [get_cells $name] -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc repair_hold {} {
  set pins {}
  if {$::flow(sram_hold_margin) > 0} {
    foreach master $::flow(macros) {
      foreach inst [instances_of $master] {
        set name [$inst getName]
        set pin [get_pins -quiet $name/$::flow(sram_clock_pin)]
        set slack [sram_hold_slack $name]
        if {$pin eq "" || $slack eq ""} {
          continue
        }
        set_clock_uncertainty -hold 0.0 $pin
        set clock_uncertainty [expr {[sram_hold_slack $name] - $slack}]
        set_clock_uncertainty -hold [expr {$clock_uncertainty + $::flow(sram_hold_margin)}] $pin
        lappend pins $pin
      }
    }
    puts [format "hold repair: %.3f ns more at %d SRAM clock pins" $::flow(sram_hold_margin) [llength $pins]]
  }
  repair_timing -hold -hold_margin $::flow(hold_margin) -setup_margin $::flow(hold_setup_margin)
  if {[llength $pins]} {
    unset_clock_uncertainty -hold $pins
  }
}

# Each stage leaves its database, and a DEF for tools that can't read it.
proc save_stage {odb} {
  write_db $::build_dir/$odb
  write_def $::build_dir/[file rootname $odb].def
}

# A level hook file defines procs; a stage calls each one it finds.
proc load_hooks {stage} {
  set hook_file [file join $::level_dir $stage.tcl]
  if {[file exists $hook_file]} {
    uplevel #0 [list source $hook_file]
  }
}

proc hook {name args} {
  if {[llength [info procs ::$name]]} {
    uplevel #0 [list $name {*}$args]
    return 1
  }
  return 0
}

# figures that a level's hook adds to a stage report
proc hook_values {name} {
  if {[llength [info procs ::$name]]} {
    return [uplevel #0 [list $name]]
  }
  return {}
}

proc make_level_tracks {} {
  foreach {layer pitches} $::flow(tracks) {
    lassign $pitches x_pitch y_pitch
    make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
  }
}

proc set_grt_adjustments {} {
  foreach {layer adjustment} $::flow(grt_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# utilization as the specification counts it
proc is_fill_master {master} {
  set name [$master getName]
  return [expr {[string match *fill* $name] || [string match *decap* $name]
                || [$master getType] eq "CORE_SPACER"}]
}

proc box_area {box} {
  lassign $box llx lly urx ury
  if {$urx <= $llx || $ury <= $lly} {
    return 0.0
  }
  return [expr {($urx - $llx) * ($ury - $lly)}]
}

proc clip_box {box core} {
  lassign $box llx lly urx ury
  lassign $core cllx clly curx cury
  return [list [expr {max($llx, $cllx)}] [expr {max($lly, $clly)}] \
              [expr {min($urx, $curx)}] [expr {min($ury, $cury)}]]
}

proc macro_keepouts {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo $::flow(halo)
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set bbox [$inst getBBox]
    lappend boxes [list [expr {[$bbox xMin] / double($dbu) - $halo}] \
                       [expr {[$bbox yMin] / double($dbu) - $halo}] \
                       [expr {[$bbox xMax] / double($dbu) + $halo}] \
                       [expr {[$bbox yMax] / double($dbu) + $halo}]]
  }
  return $boxes
}

# Area of the union of boxes, by sweeping the distinct x spans.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      lassign $box llx lly urx ury
      if {$llx <= $x0 && $urx >= $x1} {
        lappend spans [list $lly $ury]
      }
    }
    set covered 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + ($x1 - $x0) * $covered}]
  }
  return $area
}

proc level_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core_rect [$block getCoreArea]
  set core [list [expr {[$core_rect xMin] / double($dbu)}] [expr {[$core_rect yMin] / double($dbu)}] \
                 [expr {[$core_rect xMax] / double($dbu)}] [expr {[$core_rect yMax] / double($dbu)}]]
  set keepouts {}
  foreach box [macro_keepouts] {
    lappend keepouts [clip_box $box $core]
  }
  set free [expr {[box_area $core] - [union_area $keepouts]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill_master $master]} {
      continue
    }
    set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return [list $cells $free [expr {100.0 * $cells / $free}]]
}

# stage report
proc stage_report {stage args} {
  set report $::build_dir/$stage.rpt
  set out [open $report w]
  lassign [level_utilization] cells free utilization
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts $out "stage $stage"
  puts $out [format "setup_wns_ns %.3f" [expr {min(0.0, $setup)}]]
  puts $out [format "setup_worst_slack_ns %.3f" $setup]
  puts $out [format "setup_tns_ns %.3f" $tns]
  puts $out [format "hold_worst_slack_ns %.3f" $hold]
  puts $out [format "cell_area_um2 %.0f" $cells]
  puts $out [format "free_core_um2 %.0f" $free]
  puts $out [format "utilization_pct %.1f" $utilization]
  puts $out "instances [llength [[ord::get_db_block] getInsts]]"
  set figures [dict create global_route_overflow_gcells not_routed drc_violations not_routed]
  foreach {key value} [concat $args [held_figures]] {
    dict set figures $key $value
  }
  dict for {key value} $figures {
    puts $out "$key $value"
  }
  close $out
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $::build_dir/$stage.hold.rpt
  puts "stage report: $report"
  puts [read [set handle [open $report]]][close $handle]
}

# a figure from an earlier stage's report
proc report_value {stage key} {
  set report $::build_dir/$stage.rpt
  if {![file exists $report]} {
    return missing
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp -line "^$key (\\S+)$" $text -> value]} {
    return missing
  }
  return $value
}

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return -1
  }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match $pattern $line]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Ports in interface groups, one after the other along an edge, from the
# first coordinate of the span towards the second; the layers take turns.
proc place_pin_groups {edge span layers pitch gap groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x [expr {[$die xMax] / double($dbu)}]
  set die_y [expr {[$die yMax] / double($dbu)}]
  lassign $span start stop
  set step [expr {$stop < $start ? -$pitch : $pitch}]
  set gap_step [expr {$stop < $start ? -$gap : $gap}]
  set grid [expr {$edge in {east west} ? 0.42 : 0.48}]
  set position [expr {round($start / $grid) * $grid}]

  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  set placed {}
  set index 0
  foreach {group bases} $groups {
    foreach base $bases {
      set bits {}
      foreach port $ports {
        if {$port eq $base} {
          lappend bits [list -1 $port]
        } elseif {[string match "$base\\\[*\\\]" $port]} {
          regexp {\[(\d+)\]$} $port -> bit
          lappend bits [list $bit $port]
        }
      }
      if {![llength $bits]} {
        error "pin group $group: no port $base"
      }
      foreach bit [lsort -integer -index 0 $bits] {
        set port [lindex $bit 1]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
          east  {set location [list $die_x $position]}
          west  {set location [list 0 $position]}
          north {set location [list $position $die_y]}
          south {set location [list $position 0]}
        }
        if {($stop < $start && $position < $stop) || ($stop >= $start && $position > $stop)} {
          error "pins run past the end of the span at $port"
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        lappend placed $port
        set position [expr {$position + $step}]
        incr index
      }
    }
    set position [expr {$position - $step + $gap_step}]
  }
  set missing {}
  foreach port $ports {
    if {$port ni $placed} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "ports in no pin group: $missing"
  }
  puts "placed [llength $placed] pins on the $edge edge"
}

# instances of a master, and the hierarchy above an instance
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc parent_path {name} {
  set name [string map {\\ ""} $name]
  set cut [expr {max([string last . $name], [string last / $name])}]
  if {$cut < 0} {
    return ""
  }
  return [string range $name 0 [expr {$cut - 1}]]
}

proc snap {value grid {mode round}} {
  return [format %.3f [expr "${mode}(double($value) / $grid) * $grid"]]
}

# Largest fanout in the buffer tree of a port's net, and the sinks it reaches.
proc max_fanout_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return "none"
  }
  set largest 0
  set sinks 0
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match *buf* [$master getName]] || [string match *inv* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return "$largest/$sinks"
}

# Output registers of an SRAM: the first registers that its data outputs
# reach, through any logic. The queue's read data passes muxes on its way to
# the head slots, so buffers alone would find none of them.
proc sram_output_registers {sram} {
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

# Useful skew at the read ports of the SRAMs named by read_skew_masters. The
# macro's read takes most of the period, so its output registers are clocked
# one buffer later than the macro, within the local skew limit (sram_skew).
# Placement times the read paths with sram_read_skew as a clock latency on the
# registers' clock pins. Once the tree is built, the tree's buffers below the
# SRAM's own clock buffer (sram_clock_buffers, from the level's cts_setup) are
# taken out, so that buffer drives the macro's clock pin directly and the
# registers through skew buffers of their own, in groups of the cluster size
# taken along x.
proc read_skew_registers {sram} {
  set clock_net [get_full_name [get_nets -of_objects [get_pins $sram/A_CLK]]]
  set registers {}
  foreach pin [sram_output_registers $sram] {
    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq $clock_net} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "no output registers of $sram share its clock net"
  }
  return $registers
}

proc plan_read_skew {} {
  foreach master $::flow(read_skew_masters) {
    foreach inst [instances_of $master] {
      set sram [$inst getName]
      set registers [read_skew_registers $sram]
      set_clock_latency $::flow(sram_read_skew) [get_pins $registers]
      puts "$sram: [llength $registers] output registers timed $::flow(sram_read_skew) ns after the macro"
    }
  }
}

proc build_read_skew {} {
  set block [ord::get_db_block]
  foreach master $::flow(read_skew_masters) {
    foreach inst [instances_of $master] {
      set sram [$inst getName]
      set group [dict get $::sram_clock_buffers $sram]
      set group_net [get_nets -of_objects [get_pins -of_objects [get_cells $group] -filter "direction==output"]]
      if {$::flow(read_skew_rebalance)} {
        estimate_parasitics -placement
        set balanced [register_mean_arrival [sram_output_registers $sram]]
      }

      # the tree's buffers below the SRAM's own buffer
      set buffers {}
      set nets [list $group_net]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set cell [get_cells -of_objects $load]
          if {[get_property $cell ref_name] in $::flow(cts_buffers)} {
            lappend buffers [get_full_name $cell]
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
          }
        }
      }
      if {[llength $buffers]} {
        remove_buffers {*}$buffers
      }

      set registers {}
      foreach pin [sram_output_registers $sram] {
        if {[get_full_name [get_nets -of_objects [get_pins $pin]]] eq [get_full_name $group_net]} {
          lappend registers $pin
        }
      }
      set placed {}
      foreach pin $registers {
        set cell [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
        lappend placed [list [lindex [$cell getLocation] 0] $pin]
      }
      set placed [lsort -integer -index 0 $placed]
      set name [string map {\\ "" [ _ ] _ . _} $sram]
      set size $::flow(cts_cluster_size)
      set count 0
      for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set pins [lmap entry [lrange $placed $first [expr {$first + $size - 1}]] {lindex $entry 1}]
        set buffer [insert_buffer -buffer_cell $::flow(sram_skew_buffer) -load_pins [get_pins $pins] \
          -buffer_name ${name}_skew$count -net_name ${name}_skew$count]
        set_dont_touch $buffer
        incr count
      }
      puts "$sram: [llength $buffers] tree buffers taken out, [llength $registers] output registers behind $count skew buffers"
      if {$::flow(read_skew_rebalance)} {
        rebalance_read_skew $sram $group $balanced
      }
    }
  }
}

proc register_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Taking out the subtree leaves the SRAM's clock pin ahead of the balanced tree by that
# subtree's delay, 0.15 to 0.35 ns in release 1.4, which the tree builder never sees again.
# Buffers in front of the SRAM's own buffer bring its clock pin back to the latency that its
# registers had in the balanced tree, so only the skew buffer's offset remains.
proc rebalance_read_skew {sram group balanced} {
  set tolerance [expr {$::flow(cts_max_skew) / 2.0}]
  set name [string map {\\ "" [ _ ] _ . _} $sram]
  set added 0
  estimate_parasitics -placement
  set arrival [pin_clock_arrival $sram/$::flow(sram_clock_pin)]
  while {$arrival < $balanced - $tolerance && $added < $::flow(read_skew_max_padding)} {
    set input [get_pins -of_objects [get_cells $group] -filter "direction==input"]
    unset_dont_touch [get_cells $group]
    set buffer [insert_buffer -buffer_cell $::flow(sram_skew_buffer) -load_pins $input \
      -buffer_name ${name}_balance$added -net_name ${name}_balance$added]
    set_dont_touch $buffer
    set_dont_touch [get_cells $group]
    incr added
    estimate_parasitics -placement
    set arrival [pin_clock_arrival $sram/$::flow(sram_clock_pin)]
  }
  puts [format "%s: %d balance buffers, clock pin at %.3f ns against %.3f ns balanced" $sram $added $arrival $balanced]
  if {$arrival < $balanced - $tolerance} {
    error "$sram is still [format %.3f [expr {$balanced - $arrival}]] ns ahead of the balanced tree after $added buffers"
  }
}

proc pin_clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# A synchronizer's first stage: a flop named as a synchronizer whose output
# feeds another flop's data input.
proc is_sync_first_stage {inst} {
  set name [string map {\\ ""} [$inst getName]]
  set named 0
  foreach pattern $::flow(sync_first_stages) {
    if {[string match $pattern $name]} {
      set named 1
    }
  }
  set q [$inst findITerm Q]
  if {!$named || $q eq "NULL" || [$q getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$q getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [[$iterm getInst] findITerm CLK] ne "NULL"} {
      return 1
    }
  }
  return 0
}
