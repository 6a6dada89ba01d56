# Bad-case counter for the equivalence check
create_clock -name clk_sample -period 7.843 [get_ports clk_sample]
set_input_delay -clock clk_sample 1.0 [get_ports {rst_sample_n enable step[*] scan_en scan_in}]
set_output_delay -clock clk_sample 1.0 [get_ports {count[*] scan_out}]
