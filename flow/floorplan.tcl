# Floorplan: die, rows, tracks, macros and their halos, pins, scan flops
source [file join [file dirname [info script]] common.tcl]
load_hooks floorplan

read_views $::flow(corners)
read_verilog $::flow(netlist)
link_design $::design
read_constraints

# die and rows
initialize_floorplan -die_area $::flow(die_area) -core_area $::flow(core_area) -site $::flow(site)
make_level_tracks
set_routing_layers -signal $::flow(min_layer)-$::flow(max_layer)

# macros
hook place_macros

# Rows are cut around the macros, and the halos are kept free of cells by
# blockages. A row halo narrower than the halo keeps the rails running through
# it, which can join row pieces that the halos would cut off from the grid.
if {$::flow(tap_cell) ne ""} {
  tapcell -tapcell_master $::flow(tap_cell) -distance $::flow(tap_distance) \
    -halo_width_x $::flow(row_halo) -halo_width_y $::flow(row_halo)
} else {
  cut_rows -halo_width_x $::flow(row_halo) -halo_width_y $::flow(row_halo)
}
if {$::flow(row_halo) < $::flow(halo)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach box [macro_keepouts] {
    lassign [clip_box $box $::flow(core_area)] llx lly urx ury
    odb::dbBlockage_create $block [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
      [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  }
}
hook floorplan_blockages

# pins
if {![hook place_level_pins]} {
  place_pins -hor_layers Metal3 -ver_layers Metal2
}

# scan flops, before the grid
if {[llength $::flow(scan_chains)]} {
  source [file join $::flow_dir scan_replace.tcl]
}

stage_report 2_floorplan
save_stage 2_floorplan.odb
