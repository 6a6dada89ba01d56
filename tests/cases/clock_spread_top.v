module spread_top (clk_sample, rst_sample_n, in_bit, out_bit);
  input clk_sample, rst_sample_n, in_bit;
  output out_bit;
  wire root, a, b, c;
  sg13g2_buf_8 u_root (.A(clk_sample), .X(root));
  sg13g2_dfrbp_1 u_in (.CLK(root), .D(in_bit), .RESET_B(rst_sample_n), .Q(a));
  spread_block u_carrier0 (.clk_sample(root), .rst_sample_n(rst_sample_n), .d(a), .q(b));
  spread_block u_carrier1 (.clk_sample(root), .rst_sample_n(rst_sample_n), .d(b), .q(c));
  sg13g2_dfrbp_1 u_out (.CLK(root), .D(c), .RESET_B(rst_sample_n), .Q(out_bit));
endmodule
