diff -ruN a/rtl/alc.sv b/rtl/alc.sv
--- a/rtl/alc.sv	2026-12-25 18:52:11.218694408 +0000
+++ b/rtl/alc.sv	2026-12-25 18:52:30.176247167 +0000
@@ -76,6 +76,7 @@
   logic [16:0] threshold;
   logic [1:0]  tap_shift;
   logic [3:0]  update_log2;
+  logic        acc_clamp;
   logic        init_busy;
   logic        active;
   logic [2:0]  phase;
@@ -129,7 +130,8 @@
     .delay       (delay),
     .peak        (peak),
     .completed   (completed),
-    .started     (started)
+    .started     (started),
+    .acc_clamp   (acc_clamp)
   );
 
   // sequencer
@@ -534,7 +536,8 @@
     .cor_read_data1 (cor_read_data1),
     .gain_valid     (gain_valid),
     .gain_re        (gain_re),
-    .gain_im        (gain_im)
+    .gain_im        (gain_im),
+    .acc_clamp      (acc_clamp)
   );
 
   alc_sram_1p_256x48 u_acc_bank0 (
diff -ruN a/rtl/alc_bin_update.sv b/rtl/alc_bin_update.sv
--- a/rtl/alc_bin_update.sv	2026-12-25 18:52:11.218795899 +0000
+++ b/rtl/alc_bin_update.sv	2026-12-25 18:52:27.261967076 +0000
@@ -57,7 +57,10 @@
   // gain word, timed like a window product
   output logic        gain_valid,
   output logic [15:0] gain_re,
-  output logic [15:0] gain_im
+  output logic [15:0] gain_im,
+
+  // a bin's accumulator sum is clamped in this cycle
+  output logic        acc_clamp
 );
 
   // saturation by the sign bits above the result
@@ -267,6 +270,9 @@
   assign acc_divided_re = divide24(acc_new[23:0], step);
   assign acc_divided_im = divide24(acc_new[47:24], step);
 
+  // sat24 clamps where the two top bits of the sum differ
+  assign acc_clamp = bin_valid_q[4] && (acc_q[0][24] != acc_q[0][23] || acc_q[1][24] != acc_q[1][23]);
+
   always_ff @(posedge clk) begin
     step_shift_q[0] <= acc_divided_re[24:1];
     step_shift_q[1] <= acc_divided_im[24:1];
diff -ruN a/rtl/alc_pkg.sv b/rtl/alc_pkg.sv
--- a/rtl/alc_pkg.sv	2026-12-25 18:52:11.219115528 +0000
+++ b/rtl/alc_pkg.sv	2026-12-25 18:52:27.261670861 +0000
@@ -37,7 +37,7 @@
   localparam logic [15:0] ADDR_ITERATION = 16'h0028;
   localparam logic [15:0] ADDR_PORT_STATUS = 16'h002C;
 
-  localparam logic [31:0] ID_VALUE = 32'h414C_4301;
+  localparam logic [31:0] ID_VALUE = 32'h414C_4302;
 
   // correction unity, {Q, I} with I = 1.0 in Q2.14
   localparam logic [31:0] CORRECTION_UNITY = 32'h0000_4000;
diff -ruN a/rtl/alc_regs.sv b/rtl/alc_regs.sv
--- a/rtl/alc_regs.sv	2026-12-25 18:52:11.219161755 +0000
+++ b/rtl/alc_regs.sv	2026-12-25 18:52:27.262142545 +0000
@@ -37,7 +37,8 @@
   input  logic [8:0]  delay,
   input  logic [31:0] peak,
   input  logic [15:0] completed,
-  input  logic [15:0] started
+  input  logic [15:0] started,
+  input  logic        acc_clamp
 );
 
   logic req_sync;
@@ -56,6 +57,9 @@
   logic [4:0]  xspec_shift_q;
   logic [16:0] threshold_q;
   logic [3:0]  update_log2_clamped;
+  logic        acc_clamp_q;
+  logic        acc_sat;
+  logic        acc_sat_clear;
 
   // crossing inputs
   alc_sync u_req_sync (
@@ -102,7 +106,7 @@
     case (word_addr)
       ADDR_ID[15:2]: read_word = ID_VALUE;
       ADDR_CONTROL[15:2]: read_word = {20'd0, update_log2_q, 2'd0, tap_shift_q, 3'd0, run_q};
-      ADDR_STATUS[15:2]: read_word = {25'd0, phase, 2'd0, active, init_busy};
+      ADDR_STATUS[15:2]: read_word = {25'd0, phase, 1'b0, acc_sat, active, init_busy};
       ADDR_TONE_POWER[15:2]: read_word = {16'd0, tone_power_q};
       ADDR_STEP[15:2]: read_word = {28'd0, step_q};
       ADDR_REF_BIN[15:2]: read_word = {23'd0, ref_bin_q};
@@ -159,6 +163,26 @@
 
   assign run = run_q;
 
+  // accumulator saturation flag
+  // the clamp is registered on the ungated clock beside the bin update, so
+  // that only one registered net crosses to the register port
+  always_ff @(posedge clk) begin
+    acc_clamp_q <= acc_clamp;
+  end
+
+  assign acc_sat_clear = write && word_addr == ADDR_STATUS[15:2] && hold_wdata[2];
+
+  // a set in the cycle of a clear wins
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acc_sat <= 1'b0;
+    end else if (acc_clamp_q) begin
+      acc_sat <= 1'b1;
+    end else if (acc_sat_clear) begin
+      acc_sat <= 1'b0;
+    end
+  end
+
   // shadow copies
   // the copy takes the register value from before the edge, so a write in
   // the shadow_load cycle is left for the next iteration
diff -ruN a/rtl/alc_sequencer.sv b/rtl/alc_sequencer.sv
--- a/rtl/alc_sequencer.sv	2026-12-26 02:58:05.500059649 +0000
+++ b/rtl/alc_sequencer.sv	2026-12-26 02:58:05.504825947 +0000
@@ -335,7 +335,6 @@
   logic [1:0] next_read1;
   logic       next_op1;
   logic       next_butterfly1;
-  logic       next_ext_a1;
   logic [1:0] next_tag1;
   logic [8:0] next_index;
   logic [1:0] next_mode;
@@ -359,7 +358,6 @@
     next_read1 = '0;
     next_op1 = 1'b0;
     next_butterfly1 = 1'b0;
-    next_ext_a1 = 1'b0;
     next_tag1 = '0;
     next_index = '0;
     next_mode = TWIDDLE_FORWARD;
@@ -397,7 +395,6 @@
     end
     if (rotate_issue) begin
       next_op1 = 1'b1;
-      next_ext_a1 = 1'b1;
       next_tag1 = 2'b01;
       next_index = rotate_q;
       next_mode = TWIDDLE_INVERSE;
@@ -416,6 +413,9 @@
     end
   end
 
+  // one register with the low tag bit, as synthesis merges them: the rtl check cannot pair a merged copy
+  assign issue_ext_a1 = issue_tag1[0];
+
   // issue registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -427,7 +427,6 @@
       issue_read1 <= '0;
       issue_op1 <= 1'b0;
       issue_butterfly1 <= 1'b0;
-      issue_ext_a1 <= 1'b0;
       issue_tag1 <= '0;
       issue_row0 <= '0;
       issue_row1 <= '0;
@@ -446,7 +445,6 @@
       issue_read1 <= next_read1;
       issue_op1 <= next_op1;
       issue_butterfly1 <= next_butterfly1;
-      issue_ext_a1 <= next_ext_a1;
       issue_tag1 <= next_tag1;
       issue_row0 <= next_row0;
       issue_row1 <= next_row1;
