// Release 1.3's top beside the design, on the project bench's stimulus, compared at every output
`timescale 1ns / 1ps

module lockstep_tb;
  darwen_bem_tb bench ();

  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic corr_ready;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_valid;
  logic [19:0] scan_out;

  // The reference sees exactly the design's input pins, ahb_hready included, which the bench
  // ties to the design's own ahb_hreadyout.
  ref13_darwen_bem reference (
    .clk_sample(bench.dut.clk_sample),
    .rst_sample_n(bench.dut.rst_sample_n),
    .clk_fabric(bench.dut.clk_fabric),
    .rst_fabric_n(bench.dut.rst_fabric_n),
    .ahb_haddr(bench.dut.ahb_haddr),
    .ahb_hwrite(bench.dut.ahb_hwrite),
    .ahb_htrans(bench.dut.ahb_htrans),
    .ahb_hsize(bench.dut.ahb_hsize),
    .ahb_hburst(bench.dut.ahb_hburst),
    .ahb_hprot(bench.dut.ahb_hprot),
    .ahb_hsel(bench.dut.ahb_hsel),
    .ahb_hready(bench.dut.ahb_hready),
    .ahb_hwdata(bench.dut.ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .corr_valid(bench.dut.corr_valid),
    .corr_data(bench.dut.corr_data),
    .corr_ready(corr_ready),
    .ncr_time(bench.dut.ncr_time),
    .ncr_sf_strobe(bench.dut.ncr_sf_strobe),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .scan_en(bench.dut.scan_en),
    .test_mode(bench.dut.test_mode),
    .scan_in(bench.dut.scan_in),
    .scan_out(scan_out)
  );

  localparam int SHOWN = 8;

  string run = "workload";
  longint sample_cycles;
  longint fabric_cycles;
  longint mismatches;
  longint dac_mismatches;
  longint first_mismatch = -1;
  int dac_offset = 0;

  initial begin
    void'($value$plusargs("test=%s", run));
    void'($value$plusargs("dac_offset=%d", dac_offset));
    if (dac_offset < 0) $fatal(1, "lockstep: DAC offset %0d is negative", dac_offset);
  end

  function automatic void compare(string port, string clock, longint at, logic [31:0] observed, logic [31:0] expected);
    if (observed !== expected) begin
      mismatches++;
      if (port.substr(0, 3) == "dac_") dac_mismatches++;
      if (first_mismatch < 0) first_mismatch = bench.cycle;
      if (mismatches <= SHOWN)
        $error("lockstep: %s differs in %s cycle %0d at %0t: design %h, release 1.3 %h", port, clock, at, $time,
               observed, expected);
    end
  endfunction

  // The reference's DAC words wait here for the design's, dac_offset sample cycles later. The
  // design's first dac_offset words have no reference word, so they are not compared.
  logic [32:0] reference_dac[$];
  logic [32:0] expected_dac;

  // Both tops are sampled at the clock edge, before it updates them, so every value compared
  // has had the whole cycle to settle.
  always @(posedge bench.clk_sample) begin
    reference_dac.push_back({dac_valid, dac_q, dac_i});
    if (reference_dac.size() > dac_offset) begin
      expected_dac = reference_dac.pop_front();
      compare("dac_i", "sample", sample_cycles, bench.dut.dac_i, expected_dac[15:0]);
      compare("dac_q", "sample", sample_cycles, bench.dut.dac_q, expected_dac[31:16]);
      compare("dac_valid", "sample", sample_cycles, bench.dut.dac_valid, expected_dac[32]);
    end
    compare("corr_ready", "sample", sample_cycles, bench.dut.corr_ready, corr_ready);
    compare("scan_out", "sample", sample_cycles, bench.dut.scan_out, scan_out);
    sample_cycles++;
  end

  always @(posedge bench.clk_fabric) begin
    compare("ahb_hrdata", "fabric", fabric_cycles, bench.dut.ahb_hrdata, ahb_hrdata);
    compare("ahb_hreadyout", "fabric", fabric_cycles, bench.dut.ahb_hreadyout, ahb_hreadyout);
    compare("ahb_hresp", "fabric", fabric_cycles, bench.dut.ahb_hresp, ahb_hresp);
    compare("scan_out", "fabric", fabric_cycles, bench.dut.scan_out, scan_out);
    fabric_cycles++;
  end

  final begin
    if (mismatches == 0 && sample_cycles > 0 && fabric_cycles > 0)
      $display("LOCKSTEP PASS %s %0d cycles (%0d sample, %0d fabric, DAC offset %0d)", run,
               sample_cycles + fabric_cycles, sample_cycles, fabric_cycles, dac_offset);
    else
      $display("LOCKSTEP FAIL %s %0d mismatches, %0d on the DAC stream, over %0d sample and %0d fabric cycles (DAC offset %0d), the first at bench cycle %0d",
               run, mismatches, dac_mismatches, sample_cycles, fabric_cycles, dac_offset, first_mismatch);
  end
endmodule
