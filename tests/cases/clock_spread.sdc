create_clock -name clk_sample -period 7.142 [get_ports clk_sample]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
