module spread_block (clk_sample, rst_sample_n, d, q);
  input clk_sample, rst_sample_n, d;
  output q;
  wire gated, ram_clock, skew_clock, m0, m1, m2, m3;
  wire [63:0] dout;

  // lane clock gate, then the SRAM's own buffer and one skew buffer
  sg13g2_slgcp_1 u_gate (.GATE(1'b1), .SCE(1'b0), .CLK(clk_sample), .GCLK(gated));
  sg13g2_buf_8 u_ram_clock (.A(gated), .X(ram_clock));
  sg13g2_buf_8 u_ram_skew0 (.A(ram_clock), .X(skew_clock));
  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (.A_CLK(ram_clock), .A_MEN(1'b1), .A_WEN(1'b0), .A_REN(1'b1), .A_ADDR(6'd0),
    .A_DIN(64'd0), .A_DLY(1'b1), .A_DOUT(dout), .A_BM(64'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0), .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(6'd0), .A_BIST_DIN(64'd0), .A_BIST_BM(64'd0));
  sg13g2_dfrbp_1 \u_wave_fetch.bank_word[0] (.CLK(skew_clock), .D(dout[0]), .RESET_B(rst_sample_n), .Q(m0));
  sg13g2_dfrbp_1 \u_wave_fetch.bank_word[1] (.CLK(skew_clock), .D(dout[1]), .RESET_B(rst_sample_n), .Q(m1));

  // named as a read-port register, but clocked from the gated net like an ordinary flop
  sg13g2_dfrbp_1 \u_wave_fetch.bank_word[2] (.CLK(gated), .D(dout[2]), .RESET_B(rst_sample_n), .Q(m2));

  sg13g2_xor2_1 u_mix (.A(m0), .B(m1), .X(m3));
  sg13g2_dfrbp_1 u_out (.CLK(clk_sample), .D(m3), .RESET_B(rst_sample_n), .Q(q));
endmodule
