diff -ru a/rtl/bem_combiner.sv b/rtl/bem_combiner.sv
--- a/rtl/bem_combiner.sv
+++ b/rtl/bem_combiner.sv
@@ -6,6 +6,8 @@
   input  logic                                clk_port,
   input  logic                                rst_n,
   input  logic [1:0]                          shift,
+  input  logic                                swap_iq,
+  input  logic                                invert_q,
   input  logic                                active,
   input  logic [CARRIERS-1:0][SUM_WIDTH-1:0]  sum_i,
   input  logic [CARRIERS-1:0][SUM_WIDTH-1:0]  sum_q,
@@ -58,6 +60,29 @@
     end
   end
 
+  // Port controls of release 1.1, one cycle behind CTRL, so that a write changes SHIFT at the
+  // saturated sum and SWAP_IQ and INVERT_Q at the port for the same sample.
+  logic port_swap_iq;
+  logic port_invert_q;
+
+  always_ff @(posedge clk_port or negedge rst_n) begin
+    if (!rst_n) begin
+      port_swap_iq  <= 1'b0;
+      port_invert_q <= 1'b0;
+    end else begin
+      port_swap_iq  <= swap_iq;
+      port_invert_q <= invert_q;
+    end
+  end
+
+  // Q negated first, -32768 giving +32767, then I and Q exchanged.
+  function automatic logic [15:0] negate(input logic [15:0] value);
+    return (value == 16'h8000) ? 16'h7FFF : 16'(-signed'(value));
+  endfunction
+
+  logic [15:0] port_q;
+  assign port_q = port_invert_q ? negate(out_q) : out_q;
+
   // DAC port register on the free-running branch
   always_ff @(posedge clk_port or negedge rst_n) begin
     if (!rst_n) begin
@@ -65,8 +90,8 @@
       dac_q     <= '0;
       dac_valid <= 1'b0;
     end else begin
-      dac_i     <= out_i;
-      dac_q     <= out_q;
+      dac_i     <= port_swap_iq ? port_q : out_i;
+      dac_q     <= port_swap_iq ? out_i : port_q;
       dac_valid <= 1'b1;
     end
   end
diff -ru a/rtl/bem_lane.sv b/rtl/bem_lane.sv
--- a/rtl/bem_lane.sv
+++ b/rtl/bem_lane.sv
@@ -59,6 +59,18 @@
     .gated_clk   (lane_clk)
   );
 
+  // The gate is open in every cycle of the reset, and closed within four cycles once the lane
+  // has no reason to run: no wake, start, valid sample, host request or waiting host word
+  // (specification, Clocks and power).
+  assert property (@(posedge clk) !rst_n |-> wake);
+
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(wake | start | active | host_request | ~host_idle)
+    && !$past(wake | start | active | host_request | ~host_idle, 1)
+    && !$past(wake | start | active | host_request | ~host_idle, 2)
+    && !$past(wake | start | active | host_request | ~host_idle, 3)
+    |-> !(fetch_busy | pipeline_busy));
+
   // sample valid, stage j holds sample m in cycle S+j+m
   logic                  fetch_valid;
   logic [LAST_STAGE:2]   valid_stage;
diff -ru a/rtl/bem_regs.sv b/rtl/bem_regs.sv
--- a/rtl/bem_regs.sv
+++ b/rtl/bem_regs.sv
@@ -16,6 +16,8 @@
   // control
   output logic                       ctrl_run,
   output logic [1:0]                 ctrl_shift,
+  output logic                       ctrl_swap_iq,
+  output logic                       ctrl_invert_q,
   output logic [31:0]                sf_len,
   output logic [CARRIERS-1:0][19:0]  carrier_step,
   output logic [CARRIERS-1:0][23:0]  carrier_freq,
@@ -113,6 +115,8 @@
     if (!rst_n) begin
       ctrl_run     <= 1'b0;
       ctrl_shift   <= '0;
+      ctrl_swap_iq <= 1'b0;
+      ctrl_invert_q <= 1'b0;
       sf_len       <= '0;
       carrier_step <= '0;
       carrier_freq <= '0;
@@ -121,6 +125,8 @@
         8'h00: begin
           ctrl_run   <= strobe_wdata[0];
           ctrl_shift <= strobe_wdata[5:4];
+          ctrl_swap_iq <= strobe_wdata[8];
+          ctrl_invert_q <= strobe_wdata[9];
         end
         8'h08: sf_len <= strobe_wdata;
         8'h40: carrier_step[0] <= strobe_wdata[19:0];
@@ -141,7 +147,7 @@
 
   always_comb begin
     case (offset)
-      8'h00:   register_value = {26'd0, ctrl_shift, 3'd0, ctrl_run};
+      8'h00:   register_value = {22'd0, ctrl_invert_q, ctrl_swap_iq, 2'd0, ctrl_shift, 3'd0, ctrl_run};
       8'h04:   register_value = {15'd0, strobe_seen, 4'd0, lane_active};
       8'h08:   register_value = sf_len;
       8'h0C:   register_value = {24'd0, sf_count};
diff -ru a/rtl/darwen_bem.sv b/rtl/darwen_bem.sv
--- a/rtl/darwen_bem.sv
+++ b/rtl/darwen_bem.sv
@@ -77,23 +77,38 @@
   logic terminal_enable;
   logic combiner_enable;
 
+  // Each gate's enable at its pin, named so that the assertions below read it.
+  logic scheduler_gate_enable;
+  logic terminal_gate_enable;
+  logic combiner_gate_enable;
+
+  assign scheduler_gate_enable = scheduler_enable | ~rst_s_n;
+  assign terminal_gate_enable  = terminal_enable | ~rst_s_n;
+  assign combiner_gate_enable  = combiner_enable | ~rst_s_sync_n;
+
+  // Every gate is open in each cycle of the reset that its enable names, so that the
+  // registers behind it see the edges that clear them (specification, Register bridge and resets).
+  assert property (@(posedge clk_sample) !rst_s_n |-> scheduler_gate_enable);
+  assert property (@(posedge clk_sample) !rst_s_n |-> terminal_gate_enable);
+  assert property (@(posedge clk_sample) !rst_s_sync_n |-> combiner_gate_enable);
+
   bem_clock_gate u_gate_scheduler (
     .clk         (clk_sample),
-    .enable      (scheduler_enable | ~rst_s_n),
+    .enable      (scheduler_gate_enable),
     .test_enable (scan_en),
     .gated_clk   (clk_scheduler)
   );
 
   bem_clock_gate u_gate_terminal (
     .clk         (clk_sample),
-    .enable      (terminal_enable | ~rst_s_n),
+    .enable      (terminal_gate_enable),
     .test_enable (scan_en),
     .gated_clk   (clk_terminal)
   );
 
   bem_clock_gate u_gate_combiner (
     .clk         (clk_sample),
-    .enable      (combiner_enable | ~rst_s_sync_n),
+    .enable      (combiner_gate_enable),
     .test_enable (scan_en),
     .gated_clk   (clk_combiner)
   );
@@ -173,6 +188,8 @@
 
   logic                            ctrl_run;
   logic [1:0]                      ctrl_shift;
+  logic                            ctrl_swap_iq;
+  logic                            ctrl_invert_q;
   logic [31:0]                     sf_len;
   logic [CARRIERS-1:0][19:0]       carrier_step;
   logic [CARRIERS-1:0][23:0]       carrier_freq;
@@ -225,6 +242,8 @@
     .access_rdata    (access_rdata),
     .ctrl_run        (ctrl_run),
     .ctrl_shift      (ctrl_shift),
+    .ctrl_swap_iq    (ctrl_swap_iq),
+    .ctrl_invert_q   (ctrl_invert_q),
     .sf_len          (sf_len),
     .carrier_step    (carrier_step),
     .carrier_freq    (carrier_freq),
@@ -623,6 +642,8 @@
     .clk_port    (clk_sample),
     .rst_n       (rst_s_n),
     .shift       (ctrl_shift),
+    .swap_iq     (ctrl_swap_iq),
+    .invert_q    (ctrl_invert_q),
     .active      (|lane_active_q),
     .sum_i       (part_sum_i),
     .sum_q       (part_sum_q),
