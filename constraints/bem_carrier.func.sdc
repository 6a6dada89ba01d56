# Darwen-BEM carrier partition, functional mode

# sample clock
create_clock -name clk_sample -period 7.142 [get_ports clk_sample]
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
# Scan shift is off in functional mode, so the scan muxes and clock gate test enables are held.
set_case_analysis 0 [get_ports scan_en]
# The reset comes registered from the top in functional mode, not as a bypass.
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and fan-out
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set sample_clock [at_mean_arrival clk_sample]

# Every port is registered on both sides, at the top and inside the partition, so the budgets
# come from a top register and the channel between the levels (slow corner for -max, fast for -min):
#   input  -max 1.7  = 0.45 top register clock to output + 1.2 channel wire and repeaters (1.5 mm)
#   input  -min 0.15 = top register clock to output at the fast corner, with no wire
#   output -max 1.4  = 1.2 channel wire and repeaters + 0.2 top register setup
#   output -min 0.0  = the channel wire covers the top register's hold
# The top times these paths against the partition's own timing view, which leaves
# 7.142 - 0.235 - 1.7 = 5.2 ns inside the partition for an input and 5.5 ns for an output.
set partition_inputs [get_ports {rst_sample_n time_next[*] desc_valid desc_lane[*] desc_word desc_data[*] wave_valid wave_write wave_lane[*] wave_addr[*] wave_wdata[*] scan_en test_mode scan_in[*]}]
set partition_outputs [get_ports {wave_done wave_rdata[*] sum_i[*] sum_q[*] lane_active[*] late_pulse scan_out[*]}]

# descriptors, waveform requests, time and reset from the top
set_input_delay {*}$sample_clock -max 1.7 $partition_inputs
set_input_delay {*}$sample_clock -min 0.15 $partition_inputs

# lane sums, waveform read data and status to the top
set_output_delay {*}$sample_clock -max 1.4 $partition_outputs
set_output_delay {*}$sample_clock -min 0.0 $partition_outputs
