module flat_top (clk_sample, rst_sample_n, in_bit, out_bit);
  input clk_sample, rst_sample_n, in_bit;  output out_bit;  wire a, b;
  sg13g2_dfrbp_1 u_in (.CLK(clk_sample), .D(in_bit), .RESET_B(rst_sample_n), .Q(a));
  flat_block u_block0 (.clk(clk_sample), .rst_n(rst_sample_n), .d(a), .q(b));
  sg13g2_dfrbp_1 u_out (.CLK(clk_sample), .D(b), .RESET_B(rst_sample_n), .Q(out_bit));
endmodule
