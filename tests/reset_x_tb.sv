// Outputs of darwen_bem from an all-X start must be known once both resets have acted
`timescale 1ns/1ps

module reset_x_tb;
  localparam int SETTLE_CYCLES = 4;
  localparam int RESET_CYCLES = 16;
  localparam int AFTER_CYCLES = 64;

  logic clk_sample = 0;
  logic clk_fabric = 0;
  logic rst_sample_n;
  logic rst_fabric_n;

  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout, ahb_hresp, corr_ready, dac_valid;
  wire  [15:0] dac_i, dac_q;
  wire  [19:0] scan_out;

`ifdef BEM_ONE_LANE
  darwen_bem_one_lane dut (
`else
  darwen_bem dut (
`endif
    .clk_sample(clk_sample), .rst_sample_n(rst_sample_n), .clk_fabric(clk_fabric), .rst_fabric_n(rst_fabric_n),
    .ahb_haddr(32'd0), .ahb_hwrite(1'b0), .ahb_htrans(2'd0), .ahb_hsize(3'd2), .ahb_hburst(3'd0),
    .ahb_hprot(4'd0), .ahb_hsel(1'b0), .ahb_hready(1'b1), .ahb_hwdata(32'd0), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .corr_valid(1'b0), .corr_data(64'd0), .corr_ready(corr_ready),
    .ncr_time(32'd0), .ncr_sf_strobe(1'b0),
    .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(20'd0), .scan_out(scan_out));

  always #3.9215 clk_sample = ~clk_sample;
  always #8.0 clk_fabric = ~clk_fabric;

  int failures = 0;
  int checks = 0;
  bit checking = 0;

  task automatic check_known(string name, logic [31:0] value, string when);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 10) $display("X or Z on %s = %b %s at %0t", name, value, when, $time);
    end
  endtask

  // Sample-domain outputs are read on clk_sample and bus outputs on clk_fabric, each
  // before its rising edge. scan_out is included because the RTL drives it low.
  always @(negedge clk_sample) if (checking) begin
    check_known("corr_ready", corr_ready, "");
    check_known("dac_valid", dac_valid, "");
    check_known("dac_i", dac_i, "");
    check_known("dac_q", dac_q, "");
    check_known("scan_out", scan_out, "");
  end

  always @(negedge clk_fabric) if (checking) begin
    check_known("ahb_hreadyout", ahb_hreadyout, "");
    check_known("ahb_hresp", ahb_hresp, "");
    check_known("ahb_hrdata", ahb_hrdata, "");
  end

  // Resets are asserted 1 ns after the start, with the clocks running, from an all-X state.
  initial begin
    rst_sample_n = 1;
    rst_fabric_n = 1;
    #1;
    $display("unknown at the start: %0d of 88 output bits", $countbits({corr_ready, dac_valid, dac_i, dac_q,
             scan_out, ahb_hreadyout, ahb_hresp, ahb_hrdata}, 1'bx, 1'bz));
    rst_sample_n = 0;
    rst_fabric_n = 0;
    repeat (SETTLE_CYCLES) @(posedge clk_fabric);
    checking = 1;
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    rst_sample_n = 1;
    rst_fabric_n = 1;
    repeat (AFTER_CYCLES) @(posedge clk_sample);
    if (checks == 0) $error("RESET X FAIL: nothing checked");
    else if (failures == 0)
      $display("RESET X PASS: %0d checks from %0d fabric cycles into reset to %0d sample cycles after release",
               checks, SETTLE_CYCLES, AFTER_CYCLES);
    else $error("RESET X FAIL: %0d of %0d checks saw X or Z", failures, checks);
    $finish;
  end
endmodule
