// Read-back of CTRL bits 8 and 9, ORed into the inputs of release 1.0's read data register
module bem_readback_patch (
  input  logic        rst_n,
  input  logic        strobe,
  input  logic [16:2] strobe_addr,
  input  logic [1:0]  control,
  input  logic [1:0]  released_data,
  output logic [1:0]  patched_data
);

  // a register read of offset 0x000 that the register block takes in this cycle
  logic control_read;

  assign control_read = rst_n & strobe & ~strobe_addr[16] & ~strobe_addr[15] & ~strobe_addr[14]
                      & (strobe_addr[7:2] == 6'd0);

  // Release 1.0 reads zero in these bits at offset 0x000, so ORing the bits in is enough.
  assign patched_data = released_data | ({2{control_read}} & control);

endmodule
