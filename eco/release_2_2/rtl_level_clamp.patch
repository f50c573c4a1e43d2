diff -ruN a/rtl/mtr_drain.sv b/rtl/mtr_drain.sv
--- a/rtl/mtr_drain.sv	2026-12-24 04:26:44.000000000 +0000
+++ b/rtl/mtr_drain.sv	2026-12-24 04:38:56.869762193 +0000
@@ -72,6 +72,7 @@
   logic         take;
   logic         report_pending;
   logic [61:0]  report_head;               // beat 0 without its zero bits
+  logic         report_clamped;            // beat 0 bit 62
   logic [63:0]  report_rate;               // beat 1
   logic [43:0]  report_sharpness;          // beat 2 without its zero bits
   logic [63:0]  report_centroid;           // beat 3
@@ -106,6 +107,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      report_clamped <= 1'b0;
+    end else if (take) begin
+      report_clamped <= result.level_clamped;
+    end
+  end
+
   logic unused_fields;                     // carried for search, not reported
   assign unused_fields = ^{result.target.cfg.scene_base, result.target.cfg.scene_stride,
                            result.target.cfg.scene_bins, result.target.cfg.scene_lines,
@@ -279,7 +288,7 @@
       SEND_REPORT: begin
         stream_valid = 1'b1;
         case (beat_index[1:0])
-          2'd0: stream_data = {2'b00, report_head};
+          2'd0: stream_data = {1'b0, report_clamped, report_head};
           2'd1: stream_data = report_rate;
           2'd2: stream_data = {20'd0, report_sharpness};
           default: stream_data = report_centroid;
diff -ruN a/rtl/mtr_pkg.sv b/rtl/mtr_pkg.sv
--- a/rtl/mtr_pkg.sv	2026-12-24 04:26:44.000000000 +0000
+++ b/rtl/mtr_pkg.sv	2026-12-24 04:38:56.870341961 +0000
@@ -66,6 +66,7 @@
     logic        transform_saturated;
     logic        phase_saturated;
     logic        output_saturated;
+    logic        level_clamped;
   } result_t;
 
 endpackage
diff -ruN a/rtl/mtr_search.sv b/rtl/mtr_search.sv
--- a/rtl/mtr_search.sv	2026-12-24 04:38:56.856941848 +0000
+++ b/rtl/mtr_search.sv	2026-12-24 04:38:56.870507962 +0000
@@ -156,6 +156,7 @@
   input  logic [4:0]                       sharp_best_pass,
   input  logic [43:0]                      sharp_best_sharpness,
   input  logic [14:0]                      sharp_best_peak,
+  input  logic                             sharp_level_clamped,
 
   // CORRELATOR
   output logic                             corr_clear,
@@ -1087,6 +1088,7 @@
     result.transform_saturated = report_transform;
     result.phase_saturated = report_phase;
     result.output_saturated = report_output;
+    result.level_clamped = sharp_level_clamped;
   end
 
   logic unused_inputs;
diff -ruN a/rtl/mtr_sharp.sv b/rtl/mtr_sharp.sv
--- a/rtl/mtr_sharp.sv	2026-12-24 04:38:56.857379068 +0000
+++ b/rtl/mtr_sharp.sv	2026-12-24 05:31:30.978005031 +0000
@@ -16,7 +16,8 @@
   output logic [14:0]        result_peak,
   output logic [4:0]         best_pass,
   output logic [43:0]        best_sharpness,
-  output logic [14:0]        best_peak
+  output logic [14:0]        best_peak,
+  output logic               level_clamped
 );
 
   // CONTROL PIPELINE
@@ -76,17 +77,33 @@
 
   // ROUNDED POWER
   logic [29:0] power;
+  logic        level_clamp;
   logic [15:0] level_2;
   logic        unused_power;
 
   assign power = {1'b0, i_high_sq, 16'd0} + {{6{i_cross[14]}}, i_cross, 9'd0} + 30'(i_low_sq) +
                  {1'b0, q_high_sq, 16'd0} + {{6{q_cross[14]}}, q_cross, 9'd0} + 30'(q_low_sq) + 30'd512;
   assign unused_power = ^power[9:0];
+  assign level_clamp = power[29:26] != 4'd0;
 
   // The level is rounded at 2^10, because the stored spectrum is a quarter of the transform
   // output. Inputs of 15 bits reach 2^19 there, so it clamps at 65535.
   always_ff @(posedge clk) begin
-    level_2 <= (power[29:26] != 4'd0) ? 16'hffff : power[25:10];
+    level_2 <= level_clamp ? 16'hffff : power[25:10];
+  end
+
+  // CLAMP FLAG
+  // Only valid samples count, because level_2 also loads the forward outputs of the next
+  // target that stream in behind a search pass. The flag holds with the best pass until
+  // best_clear starts the next target's search.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      level_clamped <= 1'b0;
+    end else if (best_clear) begin
+      level_clamped <= 1'b0;
+    end else if (valid[0] && level_clamp) begin
+      level_clamped <= 1'b1;
+    end
   end
 
   // PEAK OF THE PASS
@@ -111,9 +128,10 @@
   end
 
   // SQUARE OF THE LEVEL
+  // A level from 46,592 up squares its high byte past 2^15, so that square keeps 16 bits.
   logic [7:0]  level_high;
   logic [7:0]  level_low;
-  logic [14:0] level_high_sq;
+  logic [15:0] level_high_sq;
   logic [15:0] level_cross;
   logic [15:0] level_low_sq;
   logic [31:0] energy;
@@ -122,13 +140,13 @@
   assign level_low = level_2[7:0];
 
   always_ff @(posedge clk) begin
-    level_high_sq <= 15'(level_high * level_high);
+    level_high_sq <= level_high * level_high;
     level_cross <= level_high * level_low;
     level_low_sq <= level_low * level_low;
   end
 
   always_ff @(posedge clk) begin
-    energy <= {1'b0, level_high_sq, 16'd0} + {7'd0, level_cross, 9'd0} + 32'(level_low_sq);
+    energy <= {level_high_sq, 16'd0} + {7'd0, level_cross, 9'd0} + 32'(level_low_sq);
   end
 
   // SATURATING SUM
diff -ruN a/rtl/mtr_top.sv b/rtl/mtr_top.sv
--- a/rtl/mtr_top.sv	2026-12-24 04:26:44.000000000 +0000
+++ b/rtl/mtr_top.sv	2026-12-24 04:38:56.870841187 +0000
@@ -306,6 +306,7 @@
   logic [4:0]                sharp_best_pass;
   logic [43:0]               sharp_best_sharpness;
   logic [14:0]               sharp_best_peak;
+  logic                      sharp_level_clamped;
 
   logic                      corr_clear;
   logic                      corr_in_valid;
@@ -466,6 +467,7 @@
     .sharp_best_pass             (sharp_best_pass),
     .sharp_best_sharpness        (sharp_best_sharpness),
     .sharp_best_peak             (sharp_best_peak),
+    .sharp_level_clamped         (sharp_level_clamped),
     .corr_clear                  (corr_clear),
     .corr_in_valid               (corr_in_valid),
     .corr_in_first               (corr_in_first),
@@ -560,7 +562,8 @@
     .result_peak      (sharp_result_peak),
     .best_pass        (sharp_best_pass),
     .best_sharpness   (sharp_best_sharpness),
-    .best_peak        (sharp_best_peak)
+    .best_peak        (sharp_best_peak),
+    .level_clamped    (sharp_level_clamped)
   );
 
   mtr_corr u_corr (
