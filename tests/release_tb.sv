// Directed tests of the top beside the project bench: start latency and the CTRL switch cycle
`timescale 1ns / 1ps

module automatic release_tb;
  import bem_pkg::*;
  import bem_model_pkg::*;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam int PLAN_BASE = 'h4000;
  localparam int TERM_BASE = 'h8000;
  localparam int WAVE_BASE = 'h10000;

  localparam int REG_CTRL = 'h00;
  localparam int REG_SF_LEN = 'h08;
  localparam int REG_LATE = 'h20;
  localparam int REG_BURST = 'h24;

  localparam longint MAX_CYCLES = 60000;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 20000;
  localparam int SHOWN = 12;

  // clocks and resets

  real period_ns = 7.142;
  logic clk_sample = 0;
  logic clk_fabric = 0;
  logic rst_sample_n = 1;
  logic rst_fabric_n = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_sample = ~clk_sample;
  end

  initial forever #8.0 clk_fabric = ~clk_fabric;

  // ports

  logic [31:0] ahb_haddr = 0;
  logic ahb_hwrite = 0;
  logic [1:0] ahb_htrans = IDLE;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic ahb_hsel = 0;
  logic ahb_hready;
  logic [31:0] ahb_hwdata = 0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic corr_valid = 0;
  logic [63:0] corr_data = 0;
  logic corr_ready;
  logic [31:0] ncr_time = 0;
  logic ncr_sf_strobe = 0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic dac_valid;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_in = 0;
  logic [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

`ifdef BEM_ONE_LANE
  darwen_bem_one_lane dut (
`else
  darwen_bem dut (
`endif
    .clk_sample(clk_sample),
    .rst_sample_n(rst_sample_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .ahb_haddr(ahb_haddr),
    .ahb_hwrite(ahb_hwrite),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hsel(ahb_hsel),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .corr_valid(corr_valid),
    .corr_data(corr_data),
    .corr_ready(corr_ready),
    .ncr_time(ncr_time),
    .ncr_sf_strobe(ncr_sf_strobe),
    .dac_i(dac_i),
    .dac_q(dac_q),
    .dac_valid(dac_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  bem_model model;
  string test_name;
  int failures;
  string failure_notes[$];
  longint cycle;
  longint fabric_cycle;
  longint release_cycle = MAX_CYCLES;
  longint reset_assert_cycle;
  int mismatches;

  bit [31:0] ncr_counter = 32'h0001_0000;
  bit strobe_request;
  longint strobe_cycle = -1;

  int dac_obs_i[];
  int dac_obs_q[];
  longint exp_sum_i[];
  longint exp_sum_q[];
  bit [CARRIERS-1:0] sounding_log[];

  // CTRL writes as the register block performs them, from its strobe
  typedef struct {
    longint at;
    bit [31:0] value;
  } switch_t;

  typedef struct {
    longint t;
    bit [31:0] old_value;
    bit [31:0] new_value;
  } ctrl_write_t;

  typedef struct {
    longint t;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [CARRIERS-1:0] sounding;
    bit held_i;
    bit held_q;
    bit switched_i;
    bit switched_q;
    bit differs_i;
    bit differs_q;
  } boundary_t;

  bit [31:0] port_setting;
  switch_t switches[$];
  ctrl_write_t ctrl_pending[$];
  boundary_t boundaries[$];
  bit ctrl_on_bus;
  bit [31:0] ctrl_on_bus_value;
  int ctrl_strobes;

  function void fail(string text);
    failures++;
    if (failure_notes.size() < 40) failure_notes.push_back($sformatf("cycle %0d: %s", cycle, text));
    $display("[%0t] check failed: %s", $time, text);
  endfunction

  function automatic bit [CARRIERS-1:0] carriers_sounding();
    bit [CARRIERS-1:0] seen = 0;
    foreach (model.playing[k])
      if (model.now >= model.playing[k].first_cycle() && model.now < model.playing[k].first_cycle() + model.playing[k].length)
        seen[model.playing[k].carrier] = 1;
    return seen;
  endfunction

  function automatic bit [31:0] latest_setting();
    return (switches.size() > 0) ? switches[switches.size() - 1].value : port_setting;
  endfunction

  // The sample of cycle t+2 must carry the old setting and that of t+3 the new one.
  function automatic void check_boundary(ctrl_write_t write);
    boundary_t seen;
    longint old_i[2], old_q[2], new_i[2], new_q[2];
    seen.t = write.t;
    seen.old_value = write.old_value;
    seen.new_value = write.new_value;
    seen.sounding = sounding_log[write.t + 2] & sounding_log[write.t + 3];
    for (int k = 0; k < 2; k++) begin
      longint at = write.t + 2 + k;
      dac_port(exp_sum_i[at], exp_sum_q[at], write.old_value, old_i[k], old_q[k]);
      dac_port(exp_sum_i[at], exp_sum_q[at], write.new_value, new_i[k], new_q[k]);
    end
    seen.held_i = dac_obs_i[write.t + 2] == old_i[0];
    seen.held_q = dac_obs_q[write.t + 2] == old_q[0];
    seen.switched_i = dac_obs_i[write.t + 3] == new_i[1];
    seen.switched_q = dac_obs_q[write.t + 3] == new_q[1];
    seen.differs_i = old_i[0] != new_i[0] && old_i[1] != new_i[1];
    seen.differs_q = old_q[0] != new_q[0] && old_q[1] != new_q[1];
    boundaries.push_back(seen);
  endfunction

  // sample domain, one call per cycle

  always @(negedge clk_sample) sample_cycle();

  function void sample_cycle();
    longint sum_i, sum_q, want_i, want_q;
    bit strobe_now = strobe_request;

    if (strobe_now) begin
      strobe_request = 0;
      strobe_cycle = cycle;
    end
    ncr_time = ncr_counter;
    ncr_sf_strobe = strobe_now;

    while (switches.size() > 0 && switches[0].at <= cycle) port_setting = switches.pop_front().value;

    // the register block performs a CTRL write in this cycle
    if (rst_sample_n && dut.u_regs.strobe === 1'b1 && dut.u_regs.strobe_write === 1'b1 && dut.u_regs.strobe_addr === '0)
    begin
      if (!ctrl_on_bus) fail("CTRL strobe with no CTRL write on the bus");
      else begin
        ctrl_write_t write;
        write.t = cycle;
        write.old_value = latest_setting();
        write.new_value = ctrl_on_bus_value & 32'h331;
        switches.push_back('{cycle + 3, write.new_value});
        ctrl_pending.push_back(write);
        ctrl_strobes++;
      end
    end

    if (cycle < MAX_CYCLES) begin
      dac_obs_i[cycle] = $signed(dac_i);
      dac_obs_q[cycle] = $signed(dac_q);
    end

    if (!rst_sample_n) begin
      model.reset();
      model.now++;
      port_setting = 0;
      switches.delete();
      ctrl_pending.delete();
      if (cycle > reset_assert_cycle && (dac_i !== 16'd0 || dac_q !== 16'd0))
        fail($sformatf("dac_i/dac_q %h/%h during the sample reset", dac_i, dac_q));
    end else begin
      if (strobe_now) model.strobe(ncr_counter);
      if (cycle < MAX_CYCLES) sounding_log[cycle] = carriers_sounding();
      model.tick(sum_i, sum_q);
      dac_port(sum_i, sum_q, port_setting, want_i, want_q);
      if (cycle < MAX_CYCLES) begin
        exp_sum_i[cycle] = sum_i;
        exp_sum_q[cycle] = sum_q;
      end
      if (dac_i !== 16'(want_i) || dac_q !== 16'(want_q)) begin
        mismatches++;
        if (mismatches <= SHOWN)
          fail($sformatf("dac expected %0d/%0d with setting %h, observed %0d/%0d, %0d bursts sounding", want_i, want_q,
                         port_setting, $signed(dac_i), $signed(dac_q), model.last_active));
      end
      if (cycle >= release_cycle + SETTLE_CYCLES && dac_valid !== 1'b1) fail("dac_valid low outside the sample reset");
      if (ctrl_pending.size() > 0 && ctrl_pending[0].t + 3 == cycle && cycle < MAX_CYCLES)
        check_boundary(ctrl_pending.pop_front());
    end

    foreach (model.issues[k]) fail($sformatf("bench: %s", model.issues[k]));
    model.issues.delete();
    ncr_counter++;
    cycle++;
  endfunction

  // counted at the rising edge, so that the bus task reads it steady at the falling one
  always @(posedge clk_fabric) fabric_cycle++;

  // No plan-RAM read once the walk has passed its last entry, which release 1.2's idle power
  // counts on. The macro's enable is registered, so an enable is judged by the walk's state in
  // the cycle before it, when it was issued. Host accesses to the plan window are left out.
  bit plan_on_bus;
  bit walk_done_before = 1'b1;
  int walks_ended;
  int late_plan_reads;

  always @(posedge clk_sample) begin
    if (rst_sample_n && dut.plan_men === 1'b1 && walk_done_before && !plan_on_bus) begin
      late_plan_reads++;
      if (late_plan_reads <= SHOWN) fail("plan-RAM enabled after the walk's last entry");
    end
    if (dut.u_scheduler.fetch_done === 1'b1 && !walk_done_before && rst_sample_n) walks_ended++;
    walk_done_before = dut.u_scheduler.fetch_done !== 1'b0;
  end

  initial begin
    #(MAX_CYCLES * 7.142);
    $display("BENCH FAIL watchdog after %0d sample cycles in %s", cycle, test_name);
    $finish;
  end

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge clk_sample);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(negedge clk_sample);
  endtask

  // AHB-Lite master, one transfer at a time

  longint address_fabric_cycle;
  int wait_states;

  task automatic bus(input bit write, input bit [31:0] address, input bit [31:0] data, output bit [31:0] rdata,
                     output bit error);
    int data_cycles = 0;
    bit is_ctrl = write && address == REG_CTRL;
    @(negedge clk_fabric);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fabric);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_htrans = NONSEQ;
    ahb_hsize = 3'd2;
    address_fabric_cycle = fabric_cycle;
    plan_on_bus = (address & 'h1F800) == PLAN_BASE;
    if (is_ctrl) begin
      ctrl_on_bus = 1;
      ctrl_on_bus_value = data;
      ctrl_strobes = 0;
    end
    @(negedge clk_fabric);
    ahb_hsel = 0;
    ahb_htrans = IDLE;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fabric);
      data_cycles++;
      if (data_cycles > 2000) begin
        $display("BENCH FAIL bus transfer to %h never ends", address);
        $finish;
      end
    end
    wait_states = data_cycles;
    plan_on_bus = 0;
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) fail("ahb_hresp unknown");
    if (is_ctrl) begin
      ctrl_on_bus = 0;
      if (!error && ctrl_strobes != 1) fail($sformatf("CTRL write of %h ended OKAY and was performed %0d times", data, ctrl_strobes));
      if (error && ctrl_strobes != 0) fail($sformatf("CTRL write of %h ended with ERROR and was performed", data));
    end
  endtask

  function void model_write(bit [31:0] address, bit [31:0] data);
    int offset = address & 'h1FFFF;
    if (offset < 'h100) model.write_reg(offset, data);
    else if (offset >= PLAN_BASE && offset < PLAN_BASE + 'h800) model.write_plan((offset - PLAN_BASE) >> 2, data);
    else if (offset >= TERM_BASE && offset < TERM_BASE + 'h1000)
      model.write_terminal((offset - TERM_BASE) >> 4, ((offset - TERM_BASE) >> 2) & 3, data);
    else if (offset >= WAVE_BASE) model.write_wave((offset >> 2) & 1023, data);
  endfunction

  task automatic bus_write(bit [31:0] address, bit [31:0] data);
    bit [31:0] rdata;
    bit error;
    bus(1, address, data, rdata, error);
    if (error) fail($sformatf("write to %h ended with ERROR", address));
    else model_write(address, data);
  endtask

  task automatic bus_expect(bit [31:0] address, bit [31:0] want, string what);
    bit [31:0] data;
    bit error;
    bus(0, address, 0, data, error);
    if (error) fail($sformatf("read of %s ended with ERROR", what));
    else if (data !== want) fail($sformatf("%s reads %h, expected %h", what, data, want));
  endtask

  // configuration

  function automatic bit [31:0] wave_word(int index, int version);
    int i_part = (index * 7919 + version * 104729) % 22001 - 11000;
    int q_part = (index * 6007 + version * 15485863 + 9001) % 20001 - 10000;
    if (i_part == 0) i_part = 4321;
    if (q_part == 0) q_part = -3210;
    return {16'(q_part), 16'(i_part)};
  endfunction

  bit wave_needed[1024];

  function void need_words(int base, int length, longint step);
    longint last = ((longint'(31) * step >> 5) + longint'(length) * step) >> 20;
    for (longint k = -1; k <= last + 3; k++) wave_needed[(base + k) & 1023] = 1;
  endfunction

  task automatic load_needed(int version);
    for (int k = 0; k < 1024; k++)
      if (wave_needed[k] && model.wave[k] != wave_word(k, version)) bus_write(WAVE_BASE + 4 * k, wave_word(k, version));
  endtask

  task automatic load_terminal(int terminal, int delay, int drift, int gain, int doppler_freq, int doppler_rate);
    bit [63:0] t0 = 0;
    bit [63:0] t1 = 0;
    t0[14:0] = delay;
    t0[30:15] = drift;
    t0[42:31] = gain;
    t1[23:0] = doppler_freq;
    t1[39:24] = doppler_rate;
    bus_write(TERM_BASE + 16 * terminal, t0[31:0]);
    bus_write(TERM_BASE + 16 * terminal + 4, t0[63:32]);
    bus_write(TERM_BASE + 16 * terminal + 8, t1[31:0]);
    bus_write(TERM_BASE + 16 * terminal + 12, t1[63:32]);
  endtask

  task automatic load_entry(int entry, int offset, int terminal, int base, int length, int carrier, bit last);
    bit [31:0] p1 = 0;
    longint step;
    p1[9:0] = base;
    p1[21:10] = length;
    p1[23:22] = carrier;
    p1[PLAN_VALID_BIT] = 1;
    p1[PLAN_LAST_BIT] = last;
    bus_write(PLAN_BASE + 8 * entry, {8'(terminal), 24'(offset)});
    bus_write(PLAN_BASE + 8 * entry + 4, p1);
    step = clamp(longint'(model.carrier_step[carrier]) + sext(model.term0[terminal][30:15], 16), 1, 1048575);
    need_words(base, length, step);
  endtask

  function automatic bit [31:0] port_ctrl(int setting);
    return {22'd0, 1'(setting >> 3), 1'(setting >> 2), 2'd0, 2'(setting), 4'd1};
  endfunction

  task automatic reset_all();
    #0.5;
    rst_sample_n = 0;
    rst_fabric_n = 0;
    reset_assert_cycle = cycle;
    wait_cycles(12);
    @(negedge clk_fabric);
    #1 rst_fabric_n = 1;
    @(negedge clk_sample);
    #1 rst_sample_n = 1;
    release_cycle = cycle + 1;
    wait_cycles(8);
  endtask

  task automatic send_strobe();
    strobe_request = 1;
    while (strobe_request) @(negedge clk_sample);
  endtask

  function automatic bem_burst find_burst(int entry, int sf);
    foreach (model.history[k])
      if (model.history[k].entry == entry && model.history[k].sf == sf) return model.history[k];
    return null;
  endfunction

  // Start of entry's burst in superframe sf, by the specification's rule from the strobe, and
  // the first sample at the port exactly START_LATENCY cycles later, with silence before it.
  task automatic check_start(string what, int entry, int sf, int sf_len, int offset, int delay);
    longint start = strobe_cycle + sf_len + offset + (delay + 31) / 32;
    longint first = -1;
    longint want_i, want_q;
    bem_burst b;
    wait_until(start + START_LATENCY + 8);
    b = find_burst(entry, sf);
    if (b == null || b.status != BURST_PLAYED) begin
      fail($sformatf("%s: entry %0d of superframe %0d did not play", what, entry, sf));
      return;
    end
    if (b.start != start) fail($sformatf("bench: %s: the model starts entry %0d at %0d, not %0d", what, entry, b.start, start));
    dac_port(b.out_i[0], b.out_q[0], port_setting, want_i, want_q);
    if (want_i == 0 && want_q == 0) fail($sformatf("bench: %s: the first sample is zero at the port", what));
    for (longint c = strobe_cycle; c <= start + START_LATENCY + 4 && first < 0; c++)
      if (dac_obs_i[c] != 0 || dac_obs_q[c] != 0) first = c;
    if (first >= 0)
      $display("%s: strobe at cycle %0d, start S = %0d, first sample %0d/%0d at cycle %0d (S + %0d)", what, strobe_cycle,
               start, dac_obs_i[first], dac_obs_q[first], first, first - start);
    if (first < 0) fail($sformatf("%s: no sample at the port by cycle %0d", what, start + START_LATENCY + 4));
    else if (first != start + START_LATENCY)
      fail($sformatf("%s: first sample at cycle %0d, %0d cycles after the start, not %0d", what, first, first - start,
                     START_LATENCY));
    else if (dac_obs_i[first] != want_i || dac_obs_q[first] != want_q)
      fail($sformatf("%s: first sample %0d/%0d, expected %0d/%0d", what, dac_obs_i[first], dac_obs_q[first], want_i, want_q));
  endtask

  task automatic wait_quiet();
    while (!model.quiet()) @(negedge clk_sample);
    wait_cycles(64);
  endtask

  task automatic finish_run();
    $display("%0d cycles compared, %0d mismatches", cycle, mismatches);
    $display("%0d walks ended, %0d plan-RAM reads after a walk's last entry", walks_ended, late_plan_reads);
    if (walks_ended == 0) fail("no walk ended, so the plan-RAM check saw none");
    foreach (failure_notes[k]) $display("  %s", failure_notes[k]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in %s, first: %s", failures, test_name, failure_notes[0]);
    $finish;
  endtask

  // long_idle: every clock gate closed before the burst is configured and again before it is walked

  // enables of every clock gate, at the top and in each partition
  function automatic string open_gates();
    string open = "";
    if (dut.u_gate_scheduler.enable !== 1'b0) open = {open, " scheduler"};
    if (dut.u_gate_terminal.enable !== 1'b0) open = {open, " terminal"};
    if (dut.u_gate_combiner.enable !== 1'b0) open = {open, " combiner"};
    if (dut.g_port[0].u_gate_port.enable !== 1'b0) open = {open, " port0"};
    if (dut.g_port[1].u_gate_port.enable !== 1'b0) open = {open, " port1"};
    if (dut.g_port[2].u_gate_port.enable !== 1'b0) open = {open, " port2"};
    if (dut.g_port[3].u_gate_port.enable !== 1'b0) open = {open, " port3"};
    if (dut.u_regs.u_gate_control.enable !== 1'b0) open = {open, " control"};
    if (dut.u_regs.u_gate_counters.enable !== 1'b0) open = {open, " counters"};
    if (dut.u_regs.u_gate_access.enable !== 1'b0) open = {open, " access"};
    if (dut.u_timebase.u_gate_strobe.enable !== 1'b0) open = {open, " strobe"};
    if (dut.u_carrier0.u_desc_queue.u_clock_gate.enable !== 1'b0) open = {open, " queue0"};
    if (dut.u_carrier1.u_desc_queue.u_clock_gate.enable !== 1'b0) open = {open, " queue1"};
    if (dut.u_carrier2.u_desc_queue.u_clock_gate.enable !== 1'b0) open = {open, " queue2"};
    if (dut.u_carrier3.u_desc_queue.u_clock_gate.enable !== 1'b0) open = {open, " queue3"};
    // lane 1 stands only in release 1.4's two-lane partition
    if (dut.u_carrier0.g_lane[0].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane0.0"};
`ifndef BEM_ONE_LANE
    if (dut.u_carrier0.g_lane[1].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane0.1"};
`endif
    if (dut.u_carrier1.g_lane[0].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane1.0"};
`ifndef BEM_ONE_LANE
    if (dut.u_carrier1.g_lane[1].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane1.1"};
`endif
    if (dut.u_carrier2.g_lane[0].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane2.0"};
`ifndef BEM_ONE_LANE
    if (dut.u_carrier2.g_lane[1].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane2.1"};
`endif
    if (dut.u_carrier3.g_lane[0].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane3.0"};
`ifndef BEM_ONE_LANE
    if (dut.u_carrier3.g_lane[1].u_lane.u_clock_gate.enable !== 1'b0) open = {open, " lane3.1"};
`endif
    return open;
  endfunction

  task automatic expect_gates_closed(string when);
    string open = open_gates();
    if (open != "") fail($sformatf("%s: clock gates still open:%s", when, open));
    else $display("%s: every clock gate is closed", when);
  endtask

  task automatic test_long_idle();
    int sf_len = 1024;
    int delay = 32 * 10 + 11;
    wait_cycles(IDLE_CYCLES);
    expect_gates_closed("long_idle, after the first idle");

    bus_write(REG_SF_LEN, sf_len);
    bus_write('h40 + 16 * 2, 480000);
    bus_write('h44 + 16 * 2, 24'h002000);
    load_terminal(3, delay, 40, 2600, 24'h000400, 0);
    load_entry(0, 100, 3, 200, 64, 2, 1);
    load_needed(0);
    bus_write(REG_CTRL, port_ctrl(1));
    wait_cycles(40);
    send_strobe();
    check_start("long_idle, configured after the idle", 0, 1, sf_len, 100, delay);
    wait_quiet();

    wait_cycles(IDLE_CYCLES);
    expect_gates_closed("long_idle, after the second idle");
    send_strobe();
    check_start("long_idle, walked after a second idle", 0, 2, sf_len, 100, delay);
    wait_quiet();
    bus_expect(REG_BURST, 2, "BURST_COUNT");
    bus_expect(REG_LATE, 0, "LATE_COUNT");
    finish_run();
  endtask

  // after_reset: each reset alone, then a burst configured and walked as early as allowed

  // A write after the sample reset may end with ERROR, and is then repeated. Only those whose
  // address phase comes in the first 8 fabric cycles after the release may end so.
  int refused_after_reset;
  longint early_first_address = -1;

  task automatic early_write(bit [31:0] address, bit [31:0] data, longint release_fabric);
    bit [31:0] rdata;
    bit error = 1;
    for (int attempt = 0; attempt < 20 && error; attempt++) begin
      bus(1, address, data, rdata, error);
      if (early_first_address < 0) early_first_address = address_fabric_cycle;
      if (!error) model_write(address, data);
      else begin
        refused_after_reset++;
        if (address_fabric_cycle - release_fabric >= 8)
          fail($sformatf("write to %h %0d fabric cycles after the sample reset ended with ERROR", address,
                         address_fabric_cycle - release_fabric));
      end
    end
    if (error) fail($sformatf("write to %h refused 20 times after the sample reset", address));
  endtask

  task automatic test_after_reset();
    int sf_len = 200;
    int delay = 32 * 4 + 7;
    longint release_fabric;
    longint fabric_release_cycle;
    int first_wait;

    // memories before either reset, which keeps them
    bus_write('h40 + 16 * 1, 500000);
    load_terminal(5, delay, -30, 2500, 24'h001800, 12);
    load_entry(0, 0, 5, 300, 48, 1, 1);
    load_needed(0);

    // sample reset alone
    @(negedge clk_sample);
    #1 rst_sample_n = 0;
    reset_assert_cycle = cycle;
    wait_cycles(16);
    @(negedge clk_sample);
    #1 rst_sample_n = 1;
    release_cycle = cycle;
    release_fabric = fabric_cycle;
    early_write(REG_SF_LEN, sf_len, release_fabric);
    early_write('h40 + 16 * 1, 500000, release_fabric);
    early_write('h44 + 16 * 1, 24'h030000, release_fabric);
    early_write(REG_CTRL, port_ctrl(0), release_fabric);
    send_strobe();
    $display("after the sample reset: strobe %0d cycles after the release", strobe_cycle - release_cycle);
    $display("after the sample reset: first address phase %0d fabric cycles after the release, %0d writes refused",
             early_first_address - release_fabric, refused_after_reset);
    check_start("after_reset, sample reset", 0, 1, sf_len, 0, delay);
    wait_quiet();

    // fabric reset alone; the sample domain keeps its registers
    delay = 32 * 2;
    @(negedge clk_fabric);
    #1 rst_fabric_n = 0;
    repeat (4) @(negedge clk_fabric);
    #1 rst_fabric_n = 1;
    release_fabric = fabric_cycle;
    fabric_release_cycle = cycle;
    bus_write(REG_SF_LEN, sf_len + 32);
    if (address_fabric_cycle != release_fabric + 1)
      fail($sformatf("first write after the fabric reset had its address phase %0d fabric cycles after the release",
                     address_fabric_cycle - release_fabric));
    first_wait = wait_states;
    load_terminal(5, delay, 0, 2200, 24'hFF0000, -8);
    bus_write(REG_CTRL, port_ctrl(6));
    send_strobe();
    $display("after the fabric reset: first address phase in the first fabric cycle after the release, %0d wait states, strobe %0d cycles after the release",
             first_wait, strobe_cycle - fabric_release_cycle);
    check_start("after_reset, fabric reset", 0, 2, sf_len + 32, 0, delay);
    wait_quiet();
    bus_expect(REG_BURST, 2, "BURST_COUNT");
    bus_expect(REG_CTRL, port_ctrl(6), "CTRL");
    finish_run();
  endtask

  // ctrl_switch: CTRL written while all four carriers sound, the port's switch cycle for each

  int port_steps[CARRIERS] = '{262144, 270000, 255000, 266000};

  task automatic test_ctrl_switch();
    int settings[$];
    int jumps[9] = '{0, 15, 0, 5, 10, 3, 12, 9, 6};
    int decided_i = 0;
    int decided_q = 0;
    bit seen_setting[16];
    longint boundary;
    int sf_len = 4096;

    // Gray code through every setting, so each write changes one control, then writes that change several
    for (int k = 1; k < 16; k++) settings.push_back(k ^ (k >> 1));
    foreach (jumps[k]) settings.push_back(jumps[k]);

    bus_write(REG_SF_LEN, sf_len);
    foreach (port_steps[c]) begin
      bus_write('h40 + 16 * c, port_steps[c]);
      bus_write('h44 + 16 * c, 24'h000800 * c);
    end
    for (int t = 0; t < CARRIERS; t++) load_terminal(t, 320 + 7 * t, 0, 2000 + 150 * t, 24'h000400 + t * 24'h001800, 20 * t - 30);
    for (int c = 0; c < CARRIERS; c++) load_entry(c, 40 + 8 * c, c, 4, 1900, c, c == CARRIERS - 1);
    load_needed(0);
    bus_write(REG_CTRL, port_ctrl(0));
    wait_cycles(40);
    send_strobe();
    boundary = strobe_cycle + sf_len;
    wait_until(boundary + 200);

    boundaries.delete();
    foreach (settings[k]) begin
      bit [31:0] value = port_ctrl(settings[k]);
      // reserved bits set once; they must change nothing
      if (k == 20) value |= 32'hFFFF_FCCE;
      bus_write(REG_CTRL, value);
      wait_cycles(24);
    end
    wait_until(boundary + 2100);
    if (boundaries.size() != settings.size())
      fail($sformatf("%0d CTRL writes performed while streaming, %0d written", boundaries.size(), settings.size()));

    foreach (boundaries[k]) begin
      boundary_t seen = boundaries[k];
      bit [31:0] changed = seen.old_value ^ seen.new_value;
      // which port each control can move: SHIFT and SWAP_IQ both, INVERT_Q the port that carries Q
      bit moves_i = changed[5:4] != 0 || changed[8] || (changed[9] && seen.new_value[8]);
      bit moves_q = changed[5:4] != 0 || changed[8] || (changed[9] && !seen.new_value[8]);
      $display("CTRL %h to %h: strobe at cycle %0d, dac_i %s, dac_q %s", seen.old_value, seen.new_value, seen.t,
               !moves_i ? "unchanged" : (seen.held_i && seen.switched_i && seen.differs_i) ? "old at t+2, new at t+3" : "WRONG",
               !moves_q ? "unchanged" : (seen.held_q && seen.switched_q && seen.differs_q) ? "old at t+2, new at t+3" : "WRONG");
      if (seen.sounding != '1) fail($sformatf("CTRL %h to %h with carriers %b sounding, not all four", seen.old_value,
                                              seen.new_value, seen.sounding));
      if (!seen.held_i || !seen.held_q)
        fail($sformatf("CTRL %h to %h: the sample of cycle t+2 = %0d is not the old setting's", seen.old_value,
                       seen.new_value, seen.t + 2));
      if (!seen.switched_i || !seen.switched_q)
        fail($sformatf("CTRL %h to %h: the sample of cycle t+3 = %0d is not the new setting's", seen.old_value,
                       seen.new_value, seen.t + 3));
      if (moves_i && !seen.differs_i || moves_q && !seen.differs_q)
        fail($sformatf("bench: CTRL %h to %h: the two settings give the same sample at t+2 or t+3", seen.old_value,
                       seen.new_value));
      if (!moves_i && seen.differs_i || !moves_q && seen.differs_q)
        fail($sformatf("bench: CTRL %h to %h moves a port that it should not", seen.old_value, seen.new_value));
      decided_i += moves_i && seen.differs_i;
      decided_q += moves_q && seen.differs_q;
      seen_setting[{seen.new_value[9:8], seen.new_value[5:4]}] = 1;
    end
    $display("switch at t+3 shown on dac_i for %0d writes and on dac_q for %0d writes", decided_i, decided_q);
    foreach (seen_setting[k])
      if (!seen_setting[k]) fail($sformatf("setting SHIFT %0d SWAP_IQ %0d INVERT_Q %0d never written while streaming", k % 4,
                                           (k >> 2) % 2, k >> 3));

    // a write while every gate is closed, heard on the next bursts
    wait_quiet();
    boundaries.delete();
    bus_write(REG_CTRL, port_ctrl(14));
    wait_cycles(40);
    send_strobe();
    boundary = strobe_cycle + sf_len;
    wait_until(boundary + 400);
    if (carriers_sounding() != '1) fail("carriers not sounding after the write in the gap");
    wait_quiet();
    bus_expect(REG_CTRL, port_ctrl(14), "CTRL");
    finish_run();
  endtask

  initial begin
    model = new();
    dac_obs_i = new[MAX_CYCLES];
    dac_obs_q = new[MAX_CYCLES];
    exp_sum_i = new[MAX_CYCLES];
    exp_sum_q = new[MAX_CYCLES];
    sounding_log = new[MAX_CYCLES];
    if (!$value$plusargs("test=%s", test_name)) test_name = "long_idle";
    $display("test %s, clk_sample period %0.3f ns", test_name, period_ns);
    reset_all();
    case (test_name)
      "long_idle": test_long_idle();
      "after_reset": test_after_reset();
      "ctrl_switch": test_ctrl_switch();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
