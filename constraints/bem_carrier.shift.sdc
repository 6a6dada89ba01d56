# Darwen-BEM carrier partition, scan shift

# sample clock
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]
set_clock_uncertainty -setup 0.235 [get_clocks clk_sample]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sample]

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
# Every flop shifts from its scan input, and the clock gates are held open by their test enable.
set_case_analysis 1 [get_ports scan_en]
# The internal resets follow the reset port, bypassing any local synchronization.
set_case_analysis 1 [get_ports test_mode]

# drivers, loads and fan-out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]

# scan chains, a quarter of the shift period
set_input_delay {*}$sample_clock -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$sample_clock -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[*]}]

# The other ports keep their functional budgets, derived in the functional constraints.
set partition_inputs [get_ports {rst_sample_n time_next[*] desc_valid desc_lane[*] desc_word desc_data[*] wave_valid wave_write wave_lane[*] wave_addr[*] wave_wdata[*] scan_en test_mode}]
set partition_outputs [get_ports {wave_done wave_rdata[*] sum_i[*] sum_q[*] lane_active[*] late_pulse}]
set_input_delay {*}$sample_clock -max 1.7 $partition_inputs
set_input_delay {*}$sample_clock -min 0.15 $partition_inputs
set_output_delay {*}$sample_clock -max 1.4 $partition_outputs
set_output_delay {*}$sample_clock -min 0.0 $partition_outputs
