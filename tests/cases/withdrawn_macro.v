// Bad input for the withdrawn-macro check: a 1024x32 SRAM, which must be refused
module withdrawn_macro (
    input  wire        clk,
    input  wire [9:0]  addr,
    input  wire [31:0] din,
    input  wire        write,
    output wire [31:0] dout
);

    RM_IHPSG13_1P_1024x32_c2_bm_bist u_ram (
        .A_CLK(clk),
        .A_MEN(1'b1),
        .A_WEN(write),
        .A_REN(~write),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(dout),
        .A_BM({32{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(10'b0),
        .A_BIST_DIN(32'b0),
        .A_BIST_BM(32'b0)
    );

endmodule
