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
set hidden {Metal1 Metal2 Metal3 Metal4}
if {[info exists ::env(PICTURE_HIDE)]} {
  lappend hidden {*}$::env(PICTURE_HIDE)
}
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $picture
puts "picture: $picture"
