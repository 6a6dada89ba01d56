# read-back patch, combinational inside the sample domain
create_clock -name clk_sample -period 7.843
set_input_delay 2.0 -clock clk_sample [all_inputs]
set_output_delay 2.0 -clock clk_sample [all_outputs]
