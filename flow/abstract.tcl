# Abstract of a hardened level: its LEF and the timing view of one corner
#
# Each corner's view is written in a session of its own with that corner alone
# loaded, since with several corners loaded every view gets the slow corner's
# clock-to-output. Run once for each corner, with CORNER set.
source [file join [file dirname [info script]] common.tcl]
load_hooks abstract

if {![info exists ::env(CORNER)] || $::env(CORNER) ni [array names ::cell_corner]} {
  error "CORNER must be one of [array names ::cell_corner]"
}
set corner $::env(CORNER)
set source final.odb
if {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) ne ""} {
  set source $::env(ABSTRACT_SOURCE)
}

read_views [list $corner]
read_db $::build_dir/$source

# The view is written from constraints without the driving cells, which would
# otherwise be counted into every arc.
set sdc_in [open $::flow(sdc)]
set sdc_text [read $sdc_in]
close $sdc_in
set abstract_sdc $::build_dir/abstract_$corner.sdc
set sdc_out [open $abstract_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $sdc_out $line
  }
}
close $sdc_out
set ::clock_tree_built 1
read_sdc $abstract_sdc
source $::flow(rc_script)
set_propagated_clock [all_clocks]

if {$source eq "final.odb"} {
  extract_corner $corner $::build_dir/abstract_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $corner -library_name ${::design}_$corner \
  $::build_dir/${::design}_$corner.lib
if {![file exists $::build_dir/$::design.lef] || $corner eq [lindex $::flow(abstract_corners) 0]} {
  write_abstract_lef -bloat_occupied_layers $::build_dir/$::design.lef
}
