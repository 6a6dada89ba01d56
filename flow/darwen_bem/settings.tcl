# darwen_bem layout settings
# The one-lane derivative's settings set the values that differ in ::top first (the partition's
# cell, spine width, die target, reset synchronizer places), and then read this file.
proc top_default {key value} {
  if {![info exists ::top($key)]} {
    set ::top($key) $value
  }
}
top_default carrier_cell bem_carrier

# Partition views
# The partition's own abstract is read once its flow has written it, and the
# stand-in from early_abstract.py in build/pnr_top_scratch until then.
set cell $::top(carrier_cell)
set ::top(carrier_dir) build/$cell
if {![file exists $::top(carrier_dir)/$cell.lef]} {
  set ::top(carrier_dir) build/pnr_top_scratch
  puts "$::design: no $cell abstract yet, reading the stand-in in $::top(carrier_dir)"
}
set ::flow(blocks) [list [dict create \
  lef $::top(carrier_dir)/$cell.lef \
  gds build/$cell/final.gds \
  lib [dict create \
    slow $::top(carrier_dir)/${cell}_slow.lib \
    typ $::top(carrier_dir)/${cell}_typ.lib \
    fast $::top(carrier_dir)/${cell}_fast.lib]]]

proc lef_size {path macro} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first "MACRO $macro" $text]
  if {$start < 0 || ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} [string range $text $start end] -> width height]} {
    error "no SIZE of $macro in $path"
  }
  return [list $width $height]
}
lassign [lef_size $::top(carrier_dir)/$cell.lef $cell] ::top(carrier_width) ::top(carrier_height)
unset cell

# SRAMs
set ::top(plan_sram) RM_IHPSG13_1P_512x32_c2_bm_bist
set ::top(terminal_sram) RM_IHPSG13_1P_256x64_c2_bm_bist
set ::flow(macros) [list $::top(plan_sram) $::top(terminal_sram)]

# Floorplan
# The partitions stand in the die's corners, the pairs either side of the
# spine and one channel apart. The die is a whole number of sites wide and of
# rows high; the upper pair stands on the 0.42 um Metal3 pitch, so that its
# mirrored pins stay on the tracks. The spine is 460 um wide where the die
# area allows it, and narrower where the partitions leave less room under
# the 7 mm2 limit (a target of 6.98 mm2 keeps the die clear of it).
top_default spine_width 460.0
top_default die_area_target 6.98e6
set ::top(channel_limit) 40.0
set ::top(track_y) 0.42
set die_height [expr {floor((2 * $::top(carrier_height) + $::top(channel_limit)) / 3.78) * 3.78}]
set die_width [expr {min(ceil((2 * $::top(carrier_width) + $::top(spine_width)) / 0.48 - 1e-6),
                         floor($::top(die_area_target) / $die_height / 0.48)) * 0.48}]
set ::flow(die_area) [list 0 0 [format %.2f $die_width] [format %.2f $die_height]]
set ::flow(core_area) $::flow(die_area)

set ::top(carrier_places) {
  u_carrier0 R0   west bottom
  u_carrier1 MX   west top
  u_carrier2 MY   east bottom
  u_carrier3 R180 east top
}

# The generic halo would close the channels and the spine's edges beside the
# partitions, so it is kept to the row cut, and the SRAMs get their halo from
# the floorplan hook.
set ::flow(halo) 4.0
set ::flow(row_halo) 4.0
set ::top(sram_halo) 20.0
set ::top(sram_gap) 2.0
set ::top(plan_sram_top_gap) 10.0
set ::top(terminal_sram_bottom) 100.0
set ::top(channel_port_room) 24.0

set ::flow(tracks) {
  Metal1 {0.48 0.42} Metal2 {0.48 0.42} Metal3 {0.48 0.42}
  Metal4 {0.48 0.42} Metal5 {0.48 0.42} TopMetal1 {2.28 2.28} TopMetal2 {4.0 4.0}
}

# Pins
# The west and east ports enter through the channel between the stacked
# partitions, the north and south ones on the spine's stretch of the edge.
set ::top(pin_edges) {
  north {clk_fabric rst_fabric_n ahb_*}
  west  {corr_* ncr_*}
  east  {clk_sample rst_sample_n dac_*}
  south {scan_en test_mode scan_in* scan_out*}
}
set ::top(pin_hor_layers) {Metal3 Metal5}
set ::top(pin_ver_layers) {Metal2 Metal4}
# From release 1.2 the pins are those of release 1.1's DEF, which the chip's
# floorplan places the block by. The derivative maps them onto its own edges.
top_default frozen_pins signoff/frozen/darwen_bem_1.1.def

# Routing
# The column between the terminal SRAMs carries both their data buses north
# and south. With the usual reserve on Metal2 and Metal4 it overflowed in 260
# gcells, so the vertical layers keep less in reserve at the top.
set ::flow(min_layer) Metal1
set ::flow(max_layer) TopMetal2
set ::flow(grt_adjustment) {
  Metal1 0.9 Metal2 0.45 Metal3 0.5 Metal4 0.1 Metal5 0.15 TopMetal1 0.1 TopMetal2 0.15
}

# Power grid
# Rails and TopMetal1 straps serve the spine and the channels, TopMetal2 straps
# cross the whole die and are the supply pins. A pair of TopMetal2 straps lies
# in each channel.
set ::flow(pdn_pins) {TopMetal2}
set ::flow(pdn_rail_width) 0.44
set ::flow(pdn_strap) {TopMetal1 2.2 60.0 8.0}
set ::flow(pdn_starts_with) POWER
set ::top(strap_width) 8.0
set ::top(strap_spacing) 8.0
set ::top(strap_pitch) 64.0
set ::top(sram_strap_width) 2.81
set ::top(sram_strap_pitch) 11.24

# Scan: three chains on clk_sample and one on clk_fabric, in the top's port bits
set ::flow(scan_chains) {
  {clk_sample scan_in[16] scan_out[16]}
  {clk_sample scan_in[17] scan_out[17]}
  {clk_sample scan_in[18] scan_out[18]}
  {clk_fabric scan_in[19] scan_out[19]}
}
set ::flow(sync_first_stages) {*sync* u_reset_sample.stages* u_reset_fabric.stages*}
# The plan RAM's output registers take the scan flop with the shortest setup, as the
# partition's bank registers do.
set ::flow(fast_capture) {u_scheduler.plan_data_q*}

# Placement and repair
set ::flow(place_density) 0.72

# Reset distribution
# The sample reset's synchronizers stand where the channel from rst_sample_n meets
# the spine, at mid-height, halfway between the terminal unit in the south and the
# register block and bridge in the north, and beside the partitions' reset pins.
# The fabric reset's synchronizer stands between its port and the bridge. Each tree
# has buffers of at most eight loads, the stronger ones higher up.
top_default reset_sync_places {
  u_reset_sample      {1480.0 1340.0}
  u_reset_sample_sync {1480.0 1346.0}
  u_reset_fabric      {1290.0 2420.0}
}
set ::top(reset_tree_cells) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Spare cells: a group at each of eight points around four units, about 1% of the
# top's own cells
set ::top(spare_units) {u_regs u_scheduler u_terminal u_combiner}
set ::top(spare_grid) {
  -120 -30  -40 -30  40 -30  120 -30
  -120  30  -40  30  40  30  120  30
}
set ::top(spare_masters) {
  sg13g2_nand2_1  {A B}
  sg13g2_nor2_1   {A B}
  sg13g2_inv_2    {A}
  sg13g2_buf_4    {A}
  sg13g2_mux2_1   {A0 A1 S}
  sg13g2_a21oi_1  {A1 A2 B1}
  sg13g2_sdfrbp_1 {CLK D SCD SCE RESET_B}
}
# The flow's extraction reads the top's paths about 0.16 ns faster than flat timing with
# the slow corner's scaled extraction, so setup repair aims that much higher, and hold
# repair may not take setup slack below it. A hold delay on a net that also feeds a
# setup-critical path cost 0.68 ns there without the second bound.
set ::flow(setup_margin) 0.2
set ::flow(hold_margin) 0.1
set ::flow(hold_setup_margin) 0.2

# Clock tree
set ::flow(cts_cluster_size) 8
set ::flow(cts_buffer_distance) 100
set ::flow(cts_max_skew) 0.15
set ::top(sram_clock_buffer) sg13g2_buf_8

# Antenna diodes by ECO on the routed top, on the nets that the strict antenna
# deck finds at its limit (runs/mends-1.rst). The derivative keeps its own ECO.
if {$::design eq "darwen_bem"} {
  set ::flow(diode_nets) {net3228}
  set ::flow(finish_from) 6_diodes.odb
}
