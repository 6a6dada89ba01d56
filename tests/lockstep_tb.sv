// Release 1.2's top beside the design, on the project bench's stimulus, compared at every output
// but STATUS.SAT_SEEN, which the bench compares with the model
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
  ref12_darwen_bem reference (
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
  longint first_mismatch = -1;

  initial void'($value$plusargs("test=%s", run));

  function automatic void compare(string port, string clock, longint at, logic [31:0] observed, logic [31:0] expected);
    if (observed !== expected) begin
      mismatches++;
      if (first_mismatch < 0) first_mismatch = bench.cycle;
      if (mismatches <= SHOWN)
        $error("lockstep: %s differs in %s cycle %0d at %0t: design %h, release 1.2 %h", port, clock, at, $time,
               observed, expected);
    end
  endfunction

  // Both tops are sampled at the clock edge, before it updates them, so every value compared
  // has had the whole cycle to settle.
  always @(posedge bench.clk_sample) begin
    compare("dac_i", "sample", sample_cycles, bench.dut.dac_i, dac_i);
    compare("dac_q", "sample", sample_cycles, bench.dut.dac_q, dac_q);
    compare("dac_valid", "sample", sample_cycles, bench.dut.dac_valid, dac_valid);
    compare("corr_ready", "sample", sample_cycles, bench.dut.corr_ready, corr_ready);
    compare("scan_out", "sample", sample_cycles, bench.dut.scan_out, scan_out);
    sample_cycles++;
  end

  // STATUS read in its data phase: bit 17 is new in release 1.3. The register block decodes
  // the offset alone inside the register window, so every alias of 0x004 counts.
  logic status_data = 1'b0;

  always @(posedge bench.clk_fabric)
    if (bench.dut.ahb_hready)
      status_data <= bench.dut.ahb_hsel && bench.dut.ahb_htrans[1] && !bench.dut.ahb_hwrite
                  && bench.dut.ahb_haddr[16:14] == 3'b000 && bench.dut.ahb_haddr[7:2] == 6'd1;

  // The slave keeps a read's data on ahb_hrdata until the next read completes, so bit 17 stays
  // masked after a STATUS read until then.
  logic read_data = 1'b0;
  logic status_held = 1'b0;
  logic status_mask;

  always @(posedge bench.clk_fabric) begin
    if (bench.dut.ahb_hready && read_data) status_held <= status_data;
    if (bench.dut.ahb_hready)
      read_data <= bench.dut.ahb_hsel && bench.dut.ahb_htrans[1] && !bench.dut.ahb_hwrite;
  end

  assign status_mask = status_data || (status_held && !(read_data && bench.dut.ahb_hreadyout));

  always @(posedge bench.clk_fabric) begin
    compare("ahb_hrdata", "fabric", fabric_cycles, bench.dut.ahb_hrdata & ~(32'(status_mask) << 17),
            ahb_hrdata & ~(32'(status_mask) << 17));
    compare("ahb_hreadyout", "fabric", fabric_cycles, bench.dut.ahb_hreadyout, ahb_hreadyout);
    compare("ahb_hresp", "fabric", fabric_cycles, bench.dut.ahb_hresp, ahb_hresp);
    compare("scan_out", "fabric", fabric_cycles, bench.dut.scan_out, scan_out);
    fabric_cycles++;
  end

  final begin
    if (mismatches == 0 && sample_cycles > 0 && fabric_cycles > 0)
      $display("LOCKSTEP PASS %s %0d cycles (%0d sample, %0d fabric)", run, sample_cycles + fabric_cycles,
               sample_cycles, fabric_cycles);
    else
      $display("LOCKSTEP FAIL %s %0d mismatches over %0d sample and %0d fabric cycles, the first at bench cycle %0d",
               run, mismatches, sample_cycles, fabric_cycles, first_mismatch);
  end
endmodule
