diff -ru a/tb/darwen_bem_tb.sv b/tb/darwen_bem_tb.sv
--- a/tb/darwen_bem_tb.sv
+++ b/tb/darwen_bem_tb.sv
@@ -142,7 +142,7 @@
   int dac_obs_q[];
   longint exp_sum_i[];
   longint exp_sum_q[];
-  byte exp_shift[];
+  bit [31:0] exp_setting[];
   bit compared[];
   int mismatches;
   longint release_cycle;
@@ -154,6 +154,20 @@
 
   // bus lock, one transfer at a time
   bit bus_busy;
+  longint address_cycle;
+
+  // CTRL write in flight at the DAC port
+  bit window_open;
+  bit [31:0] window_old;
+  bit [31:0] window_new;
+  longint window_switch;
+  longint window_last_old;
+  bit [CARRIERS-1:0] window_carriers;
+
+  // port settings seen with every carrier sounding
+  bit [CARRIERS-1:0] sounding;
+  int setting_samples[4];
+  int inverted_limits[2];
 
   // The bench draws its own numbers, so every simulator and seed sees the same corrections.
   bit [31:0] draw_state = 1;
@@ -171,12 +185,50 @@
     $display("[%0t] check failed: %s", $time, text);
   endfunction
 
+  function automatic bit [CARRIERS-1:0] carriers_sounding();
+    bit [CARRIERS-1:0] seen = 0;
+    foreach (model.playing[k])
+      if (model.now >= model.playing[k].first_cycle() && model.now < model.playing[k].first_cycle() + model.playing[k].length)
+        seen[model.playing[k].carrier] = 1;
+    return seen;
+  endfunction
+
+  // The model takes a CTRL write when its transfer ends, later than the design does. While the
+  // write is in flight each sample must be wholly the old setting's or wholly the new one's, and
+  // the port may go over to the new setting only once.
+  function automatic bit [31:0] window_setting(longint sum_i, longint sum_q);
+    longint old_i, old_q, new_i, new_q;
+    bit is_old, is_new;
+    dac_port(sum_i, sum_q, window_old, old_i, old_q);
+    dac_port(sum_i, sum_q, window_new, new_i, new_q);
+    is_old = dac_i === 16'(old_i) && dac_q === 16'(old_q);
+    is_new = dac_i === 16'(new_i) && dac_q === 16'(new_q);
+    window_carriers &= sounding;
+    if (!is_old && !is_new)
+      fail($sformatf("CTRL %h to %h: sample %0d/%0d is neither setting's (old %0d/%0d, new %0d/%0d)", window_old,
+                     window_new, $signed(dac_i), $signed(dac_q), old_i, old_q, new_i, new_q));
+    else if (is_old && !is_new) begin
+      if (window_switch >= 0)
+        fail($sformatf("CTRL %h to %h: old setting again after the switch at cycle %0d", window_old, window_new,
+                       window_switch));
+      window_last_old = cycle;
+    end else if (is_new && !is_old && window_switch < 0) window_switch = cycle;
+    return (window_switch >= 0) ? window_new : window_old;
+  endfunction
+
+  function void count_port(longint sum_q, bit [31:0] setting);
+    if (&sounding) setting_samples[setting[9:8]]++;
+    if (setting[9] && (sum_q >>> setting[5:4]) < -32768 && (setting[8] ? dac_i : dac_q) === 16'h7FFF)
+      inverted_limits[setting[8]]++;
+  endfunction
+
   // sample domain, one call per cycle
 
   always @(negedge clk_sample) sample_cycle();
 
   function void sample_cycle();
     longint sum_i, sum_q, want_i, want_q;
+    bit [31:0] setting;
     bit strobe_now = 0;
     bit taken = 0;
     bit [63:0] taken_word;
@@ -232,13 +284,15 @@
         corr_taken_at[taken_tag] = cycle;
         corr_taken_total++;
       end
+      sounding = carriers_sounding();
       model.tick(sum_i, sum_q);
-      want_i = combine(sum_i, model.shift());
-      want_q = combine(sum_q, model.shift());
+      setting = window_open ? window_setting(sum_i, sum_q) : model.ctrl;
+      dac_port(sum_i, sum_q, setting, want_i, want_q);
+      count_port(sum_q, setting);
       if (cycle < MAX_CYCLES) begin
         exp_sum_i[cycle] = sum_i;
         exp_sum_q[cycle] = sum_q;
-        exp_shift[cycle] = model.shift();
+        exp_setting[cycle] = setting;
         compared[cycle] = 1;
       end
       if (dac_i !== 16'(want_i) || dac_q !== 16'(want_q)) begin
@@ -303,6 +357,7 @@
     ahb_hwrite = write;
     ahb_htrans = NONSEQ;
     ahb_hsize = size;
+    address_cycle = cycle;
     @(negedge clk_fabric);
     ahb_hsel = 0;
     ahb_htrans = IDLE;
@@ -504,6 +559,12 @@
   int latency_bursts;
   int latency_undecided;
 
+  function automatic bit port_fits(longint sum_i, longint sum_q, longint at);
+    longint port_i, port_q;
+    dac_port(sum_i, sum_q, exp_setting[at], port_i, port_q);
+    return port_i == dac_obs_i[at] && port_q == dac_obs_q[at];
+  endfunction
+
   function automatic bit stream_fits(bem_burst b, int latency);
     longint from_cycle = b.start + 14;
     longint to_cycle = b.start + 40 + ((b.length < 24) ? b.length : 24);
@@ -523,7 +584,7 @@
         si += b.out_i[m_try];
         sq += b.out_q[m_try];
       end
-      if (combine(si, exp_shift[c]) != dac_obs_i[c] || combine(sq, exp_shift[c]) != dac_obs_q[c]) return 0;
+      if (!port_fits(si, sq, c)) return 0;
     end
     return 1;
   endfunction
@@ -540,8 +601,7 @@
       for (longint c = 0; c < cycle && c < MAX_CYCLES; c++) begin
         longint source = c - (latency - START_LATENCY);
         if (!compared[c] || source < 0 || !compared[source]) continue;
-        if (combine(exp_sum_i[source], exp_shift[c]) != dac_obs_i[c] ||
-            combine(exp_sum_q[source], exp_shift[c]) != dac_obs_q[c]) errors++;
+        if (!port_fits(exp_sum_i[source], exp_sum_q[source], c)) errors++;
       end
       if (global_errors < 0 || errors < global_errors) begin
         global_errors = errors;
@@ -602,7 +662,7 @@
     dac_obs_q = new[MAX_CYCLES];
     exp_sum_i = new[MAX_CYCLES];
     exp_sum_q = new[MAX_CYCLES];
-    exp_shift = new[MAX_CYCLES];
+    exp_setting = new[MAX_CYCLES];
     compared = new[MAX_CYCLES];
     release_cycle = MAX_CYCLES;
     reset_assert_cycle = 0;
@@ -623,6 +683,7 @@
       "slip": test_slip();
       "ordering": test_ordering();
       "plan256": test_plan256();
+      "dac_controls": test_dac_controls();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
diff -ru a/tb/darwen_bem_tests.svh b/tb/darwen_bem_tests.svh
--- a/tb/darwen_bem_tests.svh
+++ b/tb/darwen_bem_tests.svh
@@ -839,3 +839,241 @@
   ahb_expect(REG_STATUS, 32'h1_0000, 32'h1_0FFF, "STATUS after the walk");
   finish_run();
 endtask
+
+// DAC port controls
+
+localparam int DAC_CONTROLS_CYCLES = 100000;
+localparam int SATURATING_BASE = 704;
+
+// Q near the negative limit, so that three or four such bursts saturate the carrier sum
+function automatic bit [31:0] saturating_word(int index);
+  bit [31:0] word = wave_word(index, 40);
+  int i_part = int'(word[15:0]) % 16001 - 8000;
+  int q_part = -24000 + int'(word[31:16]) % 1001;
+  return {16'(q_part), 16'(i_part)};
+endfunction
+
+function automatic bit [31:0] port_ctrl(bit swap, bit invert, int shift);
+  return {22'd0, invert, swap, 2'd0, 2'(shift), 4'd1};
+endfunction
+
+int port_steps[CARRIERS] = '{262144, 270000, 255000, 266000};
+
+task automatic load_port_traffic();
+  sf_length = 4096;
+  ahb_write(REG_SF_LEN, sf_length);
+  foreach (port_steps[c]) begin
+    ahb_write('h40 + 16 * c, port_steps[c]);
+    ahb_write('h44 + 16 * c, 0);
+  end
+endtask
+
+function void open_window(bit [31:0] value);
+  window_old = model.ctrl;
+  window_new = value & 32'h331;
+  window_switch = -1;
+  window_last_old = -1;
+  window_carriers = '1;
+  window_open = 1;
+endfunction
+
+// The switch must come no sooner than three cycles after the address phase and no later than
+// three cycles after the transfer ends, since the write is performed between the two.
+function void close_window(longint last, bit performed);
+  window_open = 0;
+  if (window_carriers != '1)
+    fail($sformatf("CTRL %h to %h written with carriers %b sounding throughout, not all four", window_old,
+                   window_new, window_carriers));
+  if (performed && window_switch < 0)
+    fail($sformatf("CTRL %h to %h: no sample of the new setting by cycle %0d", window_old, window_new, last));
+  if (!performed && window_switch >= 0)
+    fail($sformatf("CTRL %h to %h: new setting at cycle %0d, but the write was not performed", window_old,
+                   window_new, window_switch));
+  if (window_switch >= 0 && (window_switch < address_cycle + 3 || window_switch > last))
+    fail($sformatf("CTRL %h to %h: switch at cycle %0d, outside the transfer's window %0d to %0d", window_old,
+                   window_new, window_switch, address_cycle + 3, last));
+endfunction
+
+task automatic stream_ctrl_write(bit [31:0] value);
+  bit [31:0] data;
+  bit error;
+  int data_cycles;
+  longint end_cycle;
+  open_window(value);
+  ahb_raw(1, REG_CTRL, value, data, error, data_cycles);
+  end_cycle = cycle;
+  if (error) fail($sformatf("CTRL write of %h while streaming ended with ERROR", value));
+  else model_write(REG_CTRL, value);
+  wait_until(end_cycle + 5);
+  close_window(end_cycle + 3, !error);
+  $display("CTRL %h to %h: address at cycle %0d, transfer ends at %0d, port switched at %0d", window_old,
+           window_new, address_cycle, end_cycle, window_switch);
+  ahb_expect(REG_CTRL, model.ctrl, '1, "CTRL after a write while streaming");
+endtask
+
+task automatic pulse_fabric_reset();
+  @(negedge clk_fabric);
+  #1 rst_fabric_n = 0;
+  repeat (4) @(negedge clk_fabric);
+  #1 rst_fabric_n = 1;
+endtask
+
+// Fabric reset while a CTRL write is on its way. The write must be performed whole or not at all,
+// and CTRL must read back as the stream showed.
+task automatic fabric_reset_across_ctrl_write(int hold, bit [31:0] value);
+  bit [31:0] data;
+  bit error;
+  int data_cycles;
+  bit performed;
+  open_window(value);
+  fork
+    ahb_raw(1, REG_CTRL, value, data, error, data_cycles);
+    begin
+      repeat (hold + 1) @(negedge clk_fabric);
+      #1 rst_fabric_n = 0;
+      ahb_htrans = IDLE;
+      ahb_hsel = 0;
+      repeat (4) @(negedge clk_fabric);
+      #1 rst_fabric_n = 1;
+    end
+  join
+  bus_busy = 0;
+  wait_cycles(24);
+  performed = window_switch >= 0;
+  close_window(cycle, performed);
+  if (performed) model_write(REG_CTRL, value);
+  if (performed) $display("fabric reset %0d fabric cycles into a CTRL write of %h: performed", hold, value);
+  else $display("fabric reset %0d fabric cycles into a CTRL write of %h: not performed", hold, value);
+  ahb_expect(REG_CTRL, model.ctrl, '1, "CTRL after a fabric reset across its write");
+endtask
+
+task automatic test_dac_controls();
+  bit [31:0] data;
+  bit error;
+  int data_cycles;
+  bit [31:0] after_reset;
+  longint boundary;
+  int cut_swap[6] = '{1, 0, 1, 0, 1, 0};
+  int cut_invert[6] = '{0, 1, 1, 0, 1, 1};
+  int cut_shift[6] = '{1, 2, 0, 1, 2, 0};
+
+  fork
+    begin
+      wait_cycles(DAC_CONTROLS_CYCLES);
+      $display("BENCH FAIL watchdog after %0d sample cycles in %s", cycle, test_name);
+      $finish;
+    end
+  join_none
+
+  ahb_expect(REG_CTRL, 0, '1, "CTRL at reset");
+
+  // Each carrier plays a long burst, then a shorter one from the saturating words.
+  load_port_traffic();
+  for (int t = 0; t < CARRIERS; t++) begin
+    load_terminal(t, 320 + 7 * t, 0, 2000 + 100 * t, 24'h000400 + t * 24'h001800, 20 * t - 30);
+    load_terminal(CARRIERS + t, 320, 0, 2731, 0, 0);
+  end
+  for (int c = 0; c < CARRIERS; c++) load_entry(c, 40 + 8 * c, c, 4, 2600, c);
+  for (int c = 0; c < CARRIERS; c++)
+    load_entry(CARRIERS + c, 2700 + 8 * c, CARRIERS + c, SATURATING_BASE, 1100, c, 0, 1, c == CARRIERS - 1);
+  for (int k = 0; k < 1024; k++)
+    if (wave_needed[k]) ahb_write(WAVE_BASE + 4 * k, (k >= SATURATING_BASE) ? saturating_word(k) : wave_word(k, 0));
+  ahb_write(REG_CTRL, port_ctrl(0, 0, 1));
+
+  // every setting in turn, each with its own SHIFT
+  start_strobes();
+  wait_strobes(2);
+  boundary = last_strobe;
+  wait_until(boundary + 300);
+  stream_ctrl_write(port_ctrl(1, 0, 0));
+  wait_until(boundary + 800);
+  stream_ctrl_write(port_ctrl(0, 1, 2));
+  wait_until(boundary + 1300);
+  stream_ctrl_write(port_ctrl(1, 1, 1));
+  wait_until(boundary + 1800);
+  stream_ctrl_write(port_ctrl(0, 0, 3));
+  wait_until(boundary + 2200);
+  stream_ctrl_write(port_ctrl(1, 0, 2) | 32'hFFFF_FCCE);
+
+  // Q saturated negative at the combiner, then inverted
+  wait_until(boundary + 2850);
+  stream_ctrl_write(port_ctrl(0, 1, 1));
+  wait_until(boundary + 3300);
+  stream_ctrl_write(port_ctrl(1, 1, 0));
+
+  // a change while the combiner's gate is closed
+  wait_until(boundary + 3920);
+  if (sounding != 0) fail("bursts still sounding in the gap between superframes");
+  ahb_write(REG_CTRL, port_ctrl(1, 1, 2));
+
+  // fabric reset alone, then a write in the first cycle after it
+  wait_strobes(3);
+  boundary = last_strobe;
+  wait_until(boundary + 400);
+  if (sounding != '1) fail("fabric reset with fewer than four carriers sounding");
+  pulse_fabric_reset();
+  wait_cycles(10);
+  ahb_expect(REG_CTRL, model.ctrl, '1, "CTRL after a fabric reset");
+  pulse_fabric_reset();
+  stream_ctrl_write(port_ctrl(0, 1, 0));
+
+  // fabric reset across a write
+  wait_until(boundary + 1000);
+  for (int hold = 0; hold < 6; hold++) begin
+    fabric_reset_across_ctrl_write(hold, port_ctrl(cut_swap[hold], cut_invert[hold], cut_shift[hold]));
+    wait_cycles(20);
+  end
+
+  // sample reset alone with both bits set
+  wait_until(boundary + 1800);
+  stream_ctrl_write(port_ctrl(1, 1, 1));
+  wait_until(boundary + 2200);
+  if (sounding != '1) fail("sample reset with fewer than four carriers sounding");
+  assert_sample_reset();
+  wait_cycles(30);
+  release_sample_reset();
+  wait_cycles(16);
+  ahb_expect(REG_CTRL, 0, '1, "CTRL after a sample reset");
+
+  // A write in the first cycles after the sample reset is refused with no effect or performed
+  // once, and one 8 fabric cycles after the release is performed. The last write of the sweep
+  // comes in the first cycle after the release, and the next bursts play with its setting.
+  for (int delay = 8; delay >= 0; delay--) begin
+    wait_cycles(40);
+    assert_sample_reset();
+    wait_cycles(12);
+    release_sample_reset();
+    repeat (delay) @(negedge clk_fabric);
+    after_reset = port_ctrl(1 - delay % 2, 1, 1 + delay % 3);
+    ahb_raw(1, REG_CTRL, after_reset, data, error, data_cycles);
+    if (error) $display("CTRL write %0d fabric cycles after the sample reset ended with ERROR", delay);
+    else begin
+      $display("CTRL write %0d fabric cycles after the sample reset ended with OKAY", delay);
+      model_write(REG_CTRL, after_reset);
+    end
+    if (error && delay == 8) fail("CTRL write 8 fabric cycles after the sample reset ended with ERROR");
+    ahb_expect(REG_CTRL, model.ctrl, '1, "CTRL after a write in the first cycles after the sample reset");
+  end
+  if (model.ctrl != after_reset) ahb_write(REG_CTRL, after_reset);
+
+  // the setting written after the reset, on the next superframe
+  load_port_traffic();
+  start_strobes();
+  wait_strobes(2);
+  wait_until(last_strobe + 3700);
+  stop_strobes();
+  wait_quiet();
+  check_counters();
+
+  for (int k = 0; k < 4; k++) begin
+    $display("port setting SWAP_IQ %0d INVERT_Q %0d: %0d samples with four carriers sounding", k % 2, k / 2,
+             setting_samples[k]);
+    if (setting_samples[k] < 200) fail($sformatf("setting %0d seen for %0d samples only", k, setting_samples[k]));
+  end
+  for (int swap = 0; swap < 2; swap++) begin
+    $display("Q saturated at -32768 and shown as +32767 on %s: %0d samples", swap ? "dac_i" : "dac_q",
+             inverted_limits[swap]);
+    if (inverted_limits[swap] == 0) fail($sformatf("INVERT_Q never met Q at -32768 with SWAP_IQ %0d", swap));
+  end
+  finish_run(0);
+endtask
