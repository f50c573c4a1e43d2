--- a/rtl/mtr_regs.sv	2026-12-24 16:09:19.751464366 +0000
+++ b/rtl/mtr_regs.sv	2026-12-24 16:09:19.876158949 +0000
@@ -13,6 +13,7 @@
   // clk side
   input  logic               clk,
   input  logic               rst_n,         // synchronized rst_n
+  input  logic               cg_test_en,    // test pin of every clock gate (scan_en)
   output mtr_pkg::config_t   live_cfg,
   // status
   input  logic               engine_idle,
@@ -179,10 +180,38 @@
     endcase
   end
 
+  // Handshake state, on the free clock
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      done_q            <= 1'b0;
-      x_ack             <= 1'b0;
+      done_q <= 1'b0;
+      x_ack  <= 1'b0;
+    end else begin
+      // the access is carried out in the cycle that sees the request, the
+      // acknowledge rises one cycle later (after the read data is loaded) and
+      // falls when the synchronized request has fallen
+      done_q <= do_access;
+      if (done_q)         x_ack <= 1'b1;
+      else if (!req_sync) x_ack <= 1'b0;
+    end
+  end
+
+  // Configuration clock: the register file below changes only in the cycle of
+  // an access, so its clock is gated by do_access. The gate's enable is made of
+  // clk registers alone (done_q, x_ack and the synchronized request), so the held
+  // buses x_we, x_addr and x_wdata still reach clk registers only through the
+  // multiplexers below, once u_req_sync shows the request. In scan shift the
+  // test pin holds the gate open.
+  logic cfg_clk;
+
+  mtr_clock_gate u_cfg_cg (
+    .clk         (clk),
+    .enable      (do_access),
+    .test_enable (cg_test_en),
+    .gated_clk   (cfg_clk)
+  );
+
+  always_ff @(posedge cfg_clk or negedge rst_n) begin
+    if (!rst_n) begin
       stg_scene_base    <= '0;
       stg_scene_stride  <= '0;
       stg_scene_size    <= '0;
@@ -194,12 +223,6 @@
       stg_offset_scale  <= '0;
       live_q            <= '0;
     end else begin
-      // the access is carried out in the cycle that sees the request, the
-      // acknowledge rises one cycle later (after the read data is loaded) and
-      // falls when the synchronized request has fallen
-      done_q <= do_access;
-      if (done_q)         x_ack <= 1'b1;
-      else if (!req_sync) x_ack <= 1'b0;
       if (do_access && x_we) begin
         case (x_addr)
           A_SCENE_BASE:    stg_scene_base    <= x_wdata;
--- a/rtl/mtr_top.sv	2026-12-24 16:09:19.751507256 +0000
+++ b/rtl/mtr_top.sv	2026-12-24 16:09:19.876391064 +0000
@@ -52,7 +52,7 @@
   logic search_idle;
   logic drain_busy;
   logic bist_running;
-  logic unused_cg_test_en;                 // the gate cell takes scan_en itself
+  logic cg_test_en;                        // test pin of the register file's clock gate
 
   mtr_test_ctrl u_test_ctrl (
     .clk             (clk),
@@ -72,7 +72,7 @@
     .bist_mode_sync  (bist_mode_sync),
     .bist_start_sync (bist_start_sync),
     .mode_bist       (mode_bist),
-    .cg_test_en      (unused_cg_test_en),
+    .cg_test_en      (cg_test_en),
     .mem_clk         (mem_clk)
   );
 
@@ -103,6 +103,7 @@
     .reg_rdata      (reg_rdata),
     .clk            (clk),
     .rst_n          (rst_n_core),
+    .cg_test_en     (cg_test_en),
     .live_cfg       (live_cfg),
     .engine_idle    (engine_idle),
     .queue_full     (queue_full),
