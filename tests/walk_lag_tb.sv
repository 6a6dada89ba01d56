// Walk lag of the project bench's runs: each terminal read against the model's walk cycle
`timescale 1ns / 1ps
module walk_lag_tb;
  import bem_model_pkg::*;

  darwen_bem_tb bench ();

  // Latest terminal read of a walked entry, in cycles after the model's walk cycle for it, by
  // kind of entry: the first read of its walk, one that waited for room in the store, any other.
  // The plusarg +walk_lag_other=N lowers the last bound, to see the check fail.
  localparam int WALK_LAG_FIRST = 24;
  localparam int WALK_LAG_STORE = 20;
  localparam int WALK_LAG_OTHER = 8;

  localparam int LAG_FIRST = 0;
  localparam int LAG_STORE = 1;
  localparam int LAG_OTHER = 2;
  localparam int SHOWN = 8;

  int lag_bound[3] = '{WALK_LAG_FIRST, WALK_LAG_STORE, WALK_LAG_OTHER};
  int lag_max[3] = '{-1, -1, -1};
  int lag_count[3];
  string lag_names[3] = '{"a first entry", "an entry that waited for the store", "any other entry"};
  int lag_walks;
  int lag_resets = -1;
  int lag_first_burst;
  int lag_matched;
  longint lag_reads[$];
  int failures;
  string run = "workload";

  initial begin
    void'($value$plusargs("test=%s", run));
    void'($value$plusargs("walk_lag_other=%d", lag_bound[LAG_OTHER]));
  end

  function automatic void lag_fail(string note);
    failures++;
    if (failures <= SHOWN) $error("walk lag: %s", note);
  endfunction

  // The scheduler's terminal read is where the design processes an entry. The n-th read after a
  // cut-off is the n-th valid entry that the model walks in that superframe, and the reads are
  // matched whichever comes first, so a read ahead of the model's cycle shows as a negative lag.
  // A reset ends the walk on both sides, and so does a cut-off. The read is sampled at the clock
  // edge that ends its cycle, after the bench has stepped the model through that cycle.
  function automatic void walk_lag_step(longint read_cycle);
    bem_model model = bench.model;
    if (model == null) return;
    if (model.resets != lag_resets || model.walks != lag_walks) begin
      if (model.resets == lag_resets && lag_reads.size() > 0)
        lag_fail($sformatf("%0d terminal reads of the walk of superframe %0d with no entry walked by the model",
                           lag_reads.size(), model.sf_count - 1));
      if (model.resets == lag_resets && lag_first_burst + lag_matched < model.history.size())
        lag_fail($sformatf("%0d entries walked by the model in superframe %0d with no terminal read",
                           model.history.size() - lag_first_burst - lag_matched, model.sf_count - 1));
      lag_resets = model.resets;
      lag_walks = model.walks;
      lag_first_burst = model.history.size();
      lag_matched = 0;
      lag_reads.delete();
    end
    if (bench.dut.u_scheduler.sched_read === 1'b1) lag_reads.push_back(read_cycle);
    while (lag_reads.size() > 0 && lag_first_burst + lag_matched < model.history.size()) begin
      bem_burst b = model.history[lag_first_burst + lag_matched];
      longint lag = lag_reads.pop_front() - b.walk_cycle;
      int kind = (lag_matched == 0) ? LAG_FIRST : b.waited ? LAG_STORE : LAG_OTHER;
      lag_matched++;
      lag_count[kind]++;
      if (lag < 0)
        lag_fail($sformatf("terminal read %0d cycles before the walk cycle of entry %0d of superframe %0d",
                           -lag, b.entry, b.sf));
      if (lag > lag_bound[kind] && lag_max[kind] <= lag_bound[kind])
        lag_fail($sformatf("%0d cycles at entry %0d of superframe %0d (walk cycle %0d), above %0d for %s", lag,
                           b.entry, b.sf, b.walk_cycle, lag_bound[kind], lag_names[kind]));
      if (lag > lag_max[kind]) lag_max[kind] = lag;
    end
  endfunction

  always @(posedge bench.clk_sample) if (bench.cycle > 0) walk_lag_step(bench.cycle - 1);

  // A kind with no entry has the maximum -1.
  final begin
    if (lag_reads.size() > 0 || lag_first_burst + lag_matched < bench.model.history.size())
      lag_fail($sformatf("last walk: %0d terminal reads and %0d entries of the model unmatched", lag_reads.size(),
                         bench.model.history.size() - lag_first_burst - lag_matched));
    if (lag_count[LAG_FIRST] + lag_count[LAG_STORE] + lag_count[LAG_OTHER] == 0)
      lag_fail("no terminal read was matched");
    $display("walk lag over %0d first, %0d store and %0d other entries", lag_count[LAG_FIRST], lag_count[LAG_STORE],
             lag_count[LAG_OTHER]);
    $display("WALK_LAG %s %s first=%0d store=%0d other=%0d (bounds %0d, %0d, %0d)", (failures == 0) ? "PASS" : "FAIL",
             run, lag_max[LAG_FIRST], lag_max[LAG_STORE], lag_max[LAG_OTHER], lag_bound[LAG_FIRST],
             lag_bound[LAG_STORE], lag_bound[LAG_OTHER]);
  end
endmodule
