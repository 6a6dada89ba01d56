create_clock -name clk_sample -period 7.843 [get_ports clk_sample]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay -clock clk_sample 1.0 [get_ports in_bit]
set_output_delay -clock clk_sample 1.0 [get_ports out_bit]
