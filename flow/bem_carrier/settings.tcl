# bem_carrier layout settings

# Floorplan
# The height is a multiple of the 0.42 um horizontal track pitch and the width
# of the 0.48 um vertical one, so that the mirrored copies at the top stay on
# the tracks. The core edges lie on the 3.78 um row and 0.48 um site grids.
set ::flow(die_area) {0 0 1098.72 1316.70}
set ::flow(core_area) {10.08 11.34 1088.64 1304.10}
set ::flow(halo) 20.0
# Rows run on through the halos under blockages, so that the short rows west of
# the banks stay joined to the rest of the grid.
set ::flow(row_halo) 1.0
set ::flow(macros) {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set ::flow(bank_master) RM_IHPSG13_1P_512x32_c2_bm_bist
set ::flow(queue_master) RM_IHPSG13_1P_64x64_c2_bm_bist
set ::flow(lane_pattern) {lane\D*(\d+)}

# Pins
# Every port is on the east edge, from its north end down, in interface groups.
set ::flow(pin_edge) east
set ::flow(pin_span) {1296.0 756.0}
set ::flow(pin_layers) {Metal3 Metal5}
set ::flow(pin_pitch) 1.68
set ::flow(pin_group_gap) 6.72
set ::flow(pin_groups) {
  clock  {clk_sample rst_sample_n}
  sum    {sum_i sum_q lane_active late_pulse}
  wave   {wave_valid wave_write wave_lane wave_addr wave_wdata wave_done wave_rdata}
  desc   {time_next desc_valid desc_lane desc_word desc_data}
  test   {scan_en test_mode scan_in scan_out}
}

# Constraints
# The flow times the functional constraints with the test pins left free, so
# that shift paths get their hold repair too; the reports add the functional
# figures with the test pins held.
set ::flow(sdc) constraints/bem_carrier.func.sdc
set ::flow(sdc_free_ports) {scan_en test_mode}

# Routing
set ::flow(min_layer) Metal1
set ::flow(max_layer) TopMetal1

# Power grid
# A VDD strap every 30 um keeps the rail drop near 1% of the supply at the
# vectorless power estimate (0.32 W); at 60 um the rails alone lost 3.5%.
set ::flow(pdn_pins) {TopMetal1}
set ::flow(pdn_rail_width) 0.44
set ::flow(pdn_strap) {TopMetal1 2.2 30.0 10.0}
set ::flow(pdn_starts_with) POWER

# Scan: four chains on clk_sample, in the partition's own scan port bits
set ::flow(scan_chains) {
  {clk_sample scan_in[0] scan_out[0]}
  {clk_sample scan_in[1] scan_out[1]}
  {clk_sample scan_in[2] scan_out[2]}
  {clk_sample scan_in[3] scan_out[3]}
}
set ::flow(sync_first_stages) {*sync*}
# The banks' output registers take the scan flop with the shortest setup, since the bank read
# leaves them about 0.2 ns at the slow corner (specification, section Timing at 140 MHz).
set ::flow(fast_capture) {*u_wave_fetch.bank_word*}

# Placement and repair
set ::flow(place_density) 0.80
set ::flow(setup_margin) 0.05
set ::flow(hold_margin) 0.1

# ECO on the routed database
# The kit's own cell library is a later revision than the platform's copy that the
# flow and sign-off read, and it gives the wider inputs of some cells more load, so
# the Farrow's longest products read 0.37 ns slower with it. The ECO stage sizes
# cells until setup also holds with that library, and finishing starts from its
# database.
set ::flow(eco_cell_lib_dir) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set ::flow(eco_setup_margin) 0.05
set ::flow(finish_from) 6_eco.odb

# Clock tree
# Bounded at 0.2 ns the tree spent its skew on timing, and the queue's head
# slots spread 0.2 ns from the queue's clock pin at the top. At 0.1 ns each
# SRAM group stays within about 0.07 ns, for under 0.1 ns of setup slack.
set ::flow(cts_cluster_size) 8
set ::flow(cts_max_skew) 0.1
set ::flow(sram_skew) 0.2
set ::flow(sram_clock_buffer) sg13g2_buf_8
