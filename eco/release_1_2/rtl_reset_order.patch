--- a/rtl/mtr_mbist.sv
+++ b/rtl/mtr_mbist.sv
@@ -4,6 +4,7 @@
 module mtr_mbist (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             mem_reset_n,  // rst_n taken at clk edges
   input  logic             bist_mode,    // synchronized, decoded (mode_bist)
   input  logic             bist_start,   // synchronized; a rising level starts
   input  logic             engine_idle,
@@ -42,6 +43,11 @@
   // Dropping bist_mode in HOLD, ENTER or RUN leaves through EXIT1, EXIT2 and
   // DRAIN without done. bc_men is low in the cycle before and the cycle after
   // every change of bc_en, and so are A_MEN and A_BIST_MEN at the macros.
+  //
+  // The sequence takes a reset from mem_reset_n, at a clock edge two cycles after
+  // the reset starts, and never from the asynchronous clear. By then the collars'
+  // clears have stopped every access, so bc_en falls with the macros quiet. Only
+  // bist_done and bist_fail, which drive ports, clear at once.
   localparam int HOLD_CYCLES  = 4;
   localparam int DRAIN_CYCLES = 4;
 
@@ -101,8 +107,13 @@
     endcase
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  logic test_start;
+  logic test_end;
+  assign test_start = (state_q == S_IDLE) & start_rise & bist_mode;
+  assign test_end   = (state_q == S_DRAIN) & (wait_q == '0) & ~abort_q;
+
+  always_ff @(posedge clk) begin
+    if (!mem_reset_n) begin
       state_q      <= S_IDLE;
       start_q      <= 1'b0;
       abort_q      <= 1'b0;
@@ -112,8 +123,6 @@
       op_q         <= '0;
       acnt_q       <= '0;
       bist_running <= 1'b0;
-      bist_done    <= 1'b0;
-      bist_fail    <= 1'b0;
       bc_clear     <= 1'b0;
       bc_en        <= 1'b0;
       bc_men       <= 1'b0;
@@ -128,11 +137,8 @@
       bc_clear <= 1'b0;
       case (state_q)
         S_IDLE: begin
-          if (start_rise && bist_mode) begin
-            bist_done <= 1'b0;
-            bist_fail <= 1'b0;
-            state_q   <= S_WAIT;
-          end
+          if (test_start)
+            state_q <= S_WAIT;
         end
         S_WAIT: begin
           if (!bist_mode) begin
@@ -217,16 +223,26 @@
           end else begin
             bist_running <= 1'b0;
             state_q      <= S_IDLE;
-            if (!abort_q) begin
-              bist_done <= 1'b1;
-              bist_fail <= |fail_bits;
-            end
           end
         end
       endcase
     end
   end
 
+  // PORT FLAGS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bist_done <= 1'b0;
+      bist_fail <= 1'b0;
+    end else if (test_start) begin
+      bist_done <= 1'b0;
+      bist_fail <= 1'b0;
+    end else if (test_end) begin
+      bist_done <= 1'b1;
+      bist_fail <= |fail_bits;
+    end
+  end
+
   // The macros are held for BIST exactly while the test runs (one register).
   assign bc_hold = bist_running;
 
--- a/rtl/mtr_mem_pair.sv
+++ b/rtl/mtr_mem_pair.sv
@@ -112,7 +112,6 @@
     if (!rst_n) begin
       hold_q       <= 1'b0;
       b_clear_q    <= 1'b0;
-      b_en_q       <= 1'b0;
       b_men_q      <= 1'b0;
       b_wen_q      <= 1'b0;
       b_ren_q      <= 1'b0;
@@ -126,7 +125,6 @@
     end else begin
       hold_q       <= bc_hold;
       b_clear_q    <= bc_clear;
-      b_en_q       <= bc_en;
       b_men_q      <= bc_men;
       b_wen_q      <= bc_we;
       b_ren_q      <= bc_re;
@@ -140,6 +138,12 @@
     end
   end
 
+  // A_BIST_EN has no clear. A reset stops every access at once through the clears
+  // above, and A_BIST_EN then follows bc_en down at a macro clock edge.
+  always_ff @(posedge clk) begin
+    b_en_q <= bc_en;
+  end
+
   logic [47:0] b_din, b_bm;
   assign b_din = {24{b_din_odd_q, b_din_even_q}};
   assign b_bm  = {24{b_bm_odd_q, b_bm_even_q}};
--- a/rtl/mtr_test_ctrl.sv
+++ b/rtl/mtr_test_ctrl.sv
@@ -8,6 +8,10 @@
 // the macros. That is the edge at which the pairs' input registers (loaded at
 // edge t+1) are sampled. After the last busy cycle the gate stays open for
 // TAIL_CYCLES more edges.
+//
+// The gate takes a reset through mem_reset_n, a copy of rst_n_core that starts
+// two clk edges late and at an edge, and stays open while it is low. The macros
+// so keep their clock while mtr_mbist takes A_BIST_EN down after a reset.
 module mtr_test_ctrl #(
   parameter int TAIL_CYCLES = 3
 ) (
@@ -24,6 +28,7 @@
   input  logic drain_busy,
   input  logic bist_running,
   output logic rst_n_core,       // synchronized rst_n for clk
+  output logic mem_reset_n,      // rst_n_core taken at clk edges, for the memory test
   output logic reg_rst_n_core,   // synchronized reg_rst_n for reg_clk
   output logic bist_mode_sync,
   output logic bist_start_sync,
@@ -46,6 +51,14 @@
     .rst_n_out (reg_rst_n_core)
   );
 
+  // The core reset's start is asynchronous, so its clocked copy has two stages too.
+  mtr_sync #(.RESET_VALUE(1'b0)) u_mem_reset_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (rst_n_core),
+    .q     (mem_reset_n)
+  );
+
   mtr_sync #(.RESET_VALUE(1'b0)) u_bist_mode_sync (
     .clk   (clk),
     .rst_n (rst_n_core),
@@ -71,17 +84,14 @@
 
   assign any_busy = fetch_busy | search_busy | drain_busy | bist_running;
 
-  always_ff @(posedge clk or negedge rst_n_core) begin
-    if (!rst_n_core) begin
-      tail_q    <= '0;
-      gate_en_q <= 1'b0;
-    end else begin
-      if (any_busy)
-        tail_q <= TW'(TAIL_CYCLES);
-      else if (tail_q != '0)
-        tail_q <= tail_q - 1'b1;
-      gate_en_q <= any_busy | (tail_q != '0);
-    end
+  // No asynchronous clear here: a gate shut by the raw reset would stop the macro
+  // clock before A_BIST_EN has fallen.
+  always_ff @(posedge clk) begin
+    if (any_busy | ~mem_reset_n)
+      tail_q <= TW'(TAIL_CYCLES);
+    else if (tail_q != '0)
+      tail_q <= tail_q - 1'b1;
+    gate_en_q <= any_busy | ~mem_reset_n | (tail_q != '0);
   end
 
   mtr_clock_gate u_mem_cg (
--- a/rtl/mtr_top.sv
+++ b/rtl/mtr_top.sv
@@ -42,6 +42,7 @@
 
   // CLOCKS, RESETS AND MODES
   logic rst_n_core;
+  logic mem_reset_n;
   logic reg_rst_n_core;
   logic bist_mode_sync;
   logic bist_start_sync;
@@ -68,6 +69,7 @@
     .drain_busy      (drain_busy),
     .bist_running    (bist_running),
     .rst_n_core      (rst_n_core),
+    .mem_reset_n     (mem_reset_n),
     .reg_rst_n_core  (reg_rst_n_core),
     .bist_mode_sync  (bist_mode_sync),
     .bist_start_sync (bist_start_sync),
@@ -686,6 +688,7 @@
   mtr_mbist u_mbist (
     .clk          (clk),
     .rst_n        (rst_n_core),
+    .mem_reset_n  (mem_reset_n),
     .bist_mode    (mode_bist),
     .bist_start   (bist_start_sync),
     .engine_idle  (engine_idle),
