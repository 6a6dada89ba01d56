# Picture of a level's layout, from its DEF

source [file join [file dirname [info script]] .. flow common.tcl]

set def $::build_dir/final.def
if {[info exists ::env(PICTURE_DEF)] && $::env(PICTURE_DEF) ne ""} {
  set def $::env(PICTURE_DEF)
}
set picture $::build_dir/$::design.png
if {[info exists ::env(PICTURE)] && $::env(PICTURE) ne ""} {
  set picture $::env(PICTURE)
}

read_lef $::flow(tech_lef)
read_lef $::flow(cell_lef)
foreach macro $::flow(macros) {
  read_lef [macro_view $macro lef]
}
foreach block $::flow(blocks) {
  read_lef [dict get $block lef]
}
read_def $def

# The rails and lower straps would hide the cells.
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$options $picture
puts "picture: $picture"
