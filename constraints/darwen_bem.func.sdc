# Darwen-BEM top level, functional mode

# sample clock
create_clock -name clk_sample -period 7.142 [get_ports clk_sample]
set_clock_uncertainty -setup 0.235 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

# fabric clock
create_clock -name clk_fabric -period 16.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.48 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.48 [get_clocks clk_fabric]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test pins
# Scan shift is off in functional mode, so the scan muxes and clock gate test enables are held.
set_case_analysis 0 [get_ports scan_en]
# The internal resets come from their synchronizers in functional mode, not straight from the ports.
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and fan-out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]
set fabric_clock [at_mean_arrival clk_fabric]

# correction port
set_input_delay {*}$sample_clock -max 3.9 [get_ports {corr_valid corr_data[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {corr_valid corr_data[*]}]
set_output_delay {*}$sample_clock -max 3.9 [get_ports corr_ready]
set_output_delay {*}$sample_clock -min 0.0 [get_ports corr_ready]

# network clock reference
set_input_delay {*}$sample_clock -max 3.1 [get_ports {ncr_time[*] ncr_sf_strobe}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {ncr_time[*] ncr_sf_strobe}]

# DAC stream
set_output_delay {*}$sample_clock -max 3.5 [get_ports {dac_i[*] dac_q[*] dac_valid}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {dac_i[*] dac_q[*] dac_valid}]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_haddr[*] ahb_hwrite ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hsel ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_clock -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0.0 $ahb_outputs

# Scan chains keep a quarter of the period in functional mode too, so that every port is timed.
# Chains 0 to 18 are on the sample clock and chain 19 on the fabric clock.
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$sample_clock -max 1.785 $sample_scan_in
set_input_delay {*}$sample_clock -min 0.0 $sample_scan_in
set_output_delay {*}$sample_clock -max 1.785 $sample_scan_out
set_output_delay {*}$sample_clock -min 0.0 $sample_scan_out
set_input_delay {*}$fabric_clock -max 4.0 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_clock -max 4.0 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[19]}]

# Both resets assert asynchronously and are released through their synchronizers. The raw
# ports are bounded to one sample period and get no hold check.
set_max_delay 7.142 -ignore_clock_latency -from [get_ports {rst_sample_n rst_fabric_n}]
# Removal at the synchronizers is not checked, because release is synchronized inside. The AHB
# slave's flip-flops take rst_fabric_n directly, and the chip releases it on clk_fabric and
# times that release itself (Darwen-BEM integration notes, section Resets).
set_false_path -hold -from [get_ports {rst_sample_n rst_fabric_n}]

# The register bridge crosses between the fabric and sample clocks with a request and acknowledge
# handshake and holds its data stable. Each direction is bounded to one sample period so the held
# data land before the synchronized request.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Held data are stable around the sampling edge, so there is no hold check across the crossing.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
# Bounded like the other direction: the acknowledge and read data into the fabric domain.
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# Held data again, with no hold check.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
