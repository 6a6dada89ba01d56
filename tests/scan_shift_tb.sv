// Scan shift through every chain of a stitched netlist, bem_carrier or darwen_bem (SCAN_TOP)
`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 64;

  logic clk_sample = 0;
  logic clk_fabric = 0;
  logic scan_en = 1;
  logic test_mode = 1;

`ifdef SCAN_TOP
  localparam int WIDTH = 20;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [31:0] ahb_hrdata;
  wire  [15:0] dac_i, dac_q;
  wire  ahb_hreadyout, ahb_hresp, corr_ready, dac_valid;

`ifdef BEM_ONE_LANE
  darwen_bem_one_lane dut (
`else
  darwen_bem dut (
`endif
    .clk_sample(clk_sample), .rst_sample_n(1'b1), .clk_fabric(clk_fabric), .rst_fabric_n(1'b1),
    .ahb_haddr(32'd0), .ahb_hwrite(1'b0), .ahb_htrans(2'd0), .ahb_hsize(3'd2), .ahb_hburst(3'd0),
    .ahb_hprot(4'd0), .ahb_hsel(1'b0), .ahb_hready(1'b1), .ahb_hwdata(32'd0), .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .corr_valid(1'b0), .corr_data(64'd0), .corr_ready(corr_ready),
    .ncr_time(32'd0), .ncr_sf_strobe(1'b0),
    .dac_i(dac_i), .dac_q(dac_q), .dac_valid(dac_valid),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`else
  localparam int WIDTH = 4;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;
  wire  [31:0] wave_rdata;
  wire  late_pulse, wave_done;

  // lane sums of 16 + ceil(log2(LANES)) bits and one active bit a lane
`ifdef BEM_ONE_LANE
  wire  [15:0] sum_i, sum_q;
  wire  [0:0] lane_active;

  bem_carrier_one_lane dut (
`else
  wire  [16:0] sum_i, sum_q;
  wire  [1:0] lane_active;

  bem_carrier dut (
`endif
    .clk_sample(clk_sample), .rst_sample_n(1'b1),
    .desc_valid(1'b0), .desc_word(1'b0), .desc_data(64'd0), .desc_lane(2'd0), .time_next(24'd0),
    .wave_valid(1'b0), .wave_write(1'b0), .wave_lane(2'd0), .wave_addr(10'd0), .wave_wdata(32'd0),
    .wave_rdata(wave_rdata), .wave_done(wave_done),
    .sum_i(sum_i), .sum_q(sum_q), .lane_active(lane_active), .late_pulse(late_pulse),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Both clocks rise together, so the top's fabric chain shifts in step with the others.
  // Resets stay released: in test mode each internal reset follows its port.
  always #(PERIOD_NS / 2) clk_sample = ~clk_sample;
  always #(PERIOD_NS / 2) clk_fabric = ~clk_fabric;

  // patterns: quiet lead, walking one, alternating bits, then random bits
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  function automatic bit pattern_bit(int chain, int n);
    if (n < 0 || n >= pattern[chain].size()) return 0;
    return pattern[chain][n];
  endfunction

  initial begin
    int cycles;
    int seed;
    int failed;
    cycles = 0;
    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < CHAIN_LENGTH[c] + MARGIN; n++) begin
        if (n < 16) pattern[c].push_back(n == 8);
        else if (n < 48) pattern[c].push_back(n % 2);
        else pattern[c].push_back($urandom_range(1));
      end
      cycles = (CHAIN_LENGTH[c] + pattern[c].size() > cycles) ? CHAIN_LENGTH[c] + pattern[c].size() : cycles;
      first_error[c] = -1;
    end
    $display("scan shift: %0d chains, %0d cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);

    // Inputs change on the falling edge, outputs are read there before the change.
    for (int c = 0; c < CHAINS; c++) scan_in[CHAIN_BIT[c]] = pattern_bit(c, 0);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk_sample);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int index = edge_count - CHAIN_LENGTH[c];
        automatic logic seen = scan_out[CHAIN_BIT[c]];
        if (index >= 0 && index < pattern[c].size()) begin
          if (seen !== (pattern[c][index] ^ CHAIN_INVERTED[c])) begin
            if (seen !== 1'b0 && seen !== 1'b1) unknowns[c]++;
            errors[c]++;
            if (first_error[c] < 0) first_error[c] = index;
          end
        end
        scan_in[CHAIN_BIT[c]] = pattern_bit(c, edge_count);
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0)
        $display("chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops, %0d bits back: pass",
                 c, CHAIN_BIT[c], CHAIN_BIT[c], CHAIN_LENGTH[c], pattern[c].size());
      else begin
        $display("chain %0d: scan_in[%0d] -> scan_out[%0d], %0d flops: FAIL, %0d of %0d bits wrong (%0d X or Z), first at bit %0d",
                 c, CHAIN_BIT[c], CHAIN_BIT[c], CHAIN_LENGTH[c], errors[c], pattern[c].size(), unknowns[c],
                 first_error[c]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
