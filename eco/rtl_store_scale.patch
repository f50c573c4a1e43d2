diff -ruN a/rtl/mtr_search.sv b/rtl/mtr_search.sv
--- a/rtl/mtr_search.sv	2026-12-23 07:04:48.000000000 +0000
+++ b/rtl/mtr_search.sv	2026-12-23 08:45:35.909445871 +0000
@@ -809,6 +809,8 @@
   logic             forward_out;
   logic             search_out;
   logic             final_out;
+  logic signed [15:0] stored_i;            // forward output over four, rounded
+  logic signed [15:0] stored_q;
   logic [12:0]      forward_i;
   logic [12:0]      forward_q;
   logic signed [14:0] scaled_i;
@@ -853,8 +855,12 @@
   assign sharp_in_i = fft_out_i;
   assign sharp_in_q = fft_out_q;
 
-  assign forward_i = clamp_12(fft_out_i);
-  assign forward_q = clamp_12(fft_out_q);
+  // The spectrum is stored at a quarter of the transform output, so a full-scale chip of
+  // random phase never clamps in the 12-bit store.
+  assign stored_i = (16'(fft_out_i) + 16'sd2) >>> 2;
+  assign stored_q = (16'(fft_out_q) + 16'sd2) >>> 2;
+  assign forward_i = clamp_12(stored_i[14:0]);
+  assign forward_q = clamp_12(stored_q[14:0]);
   assign scaled_i = fft_out_i >>> output_exponent;
   assign scaled_q = fft_out_q >>> output_exponent;
   assign final_i = clamp_12(scaled_i);
@@ -1053,6 +1059,12 @@
     end
   end
 
+  // The report counts the store's quarter scale into the output exponent, so that
+  // o x 2^e keeps release 1.0's meaning.
+  logic [2:0] reported_exponent;
+
+  assign reported_exponent = output_exponent + 3'd2;
+
   always_comb begin
     result = '0;
     result.target.cfg.commit_count = reported.commit_count;
@@ -1063,7 +1075,7 @@
     result.target.axi_error = reported.axi_error;
     result.target.geometry_error = reported.geometry_error;
     result.target.input_saturated = reported.input_saturated;
-    result.output_exponent = 8'(output_exponent);
+    result.output_exponent = 8'(reported_exponent);
     result.best_pass = 8'(sharp_best_pass);
     result.centroid_bin = centroid_bin;
     result.best_rate = pass_rate;
@@ -1078,7 +1090,7 @@
   end
 
   logic unused_inputs;
-  assign unused_inputs = ^{sharp_result_sharpness, sharp_result_peak, sharp_best_peak[10:0], fft_out_tag[6:5],
+  assign unused_inputs = ^{stored_i[15], stored_q[15], sharp_result_sharpness, sharp_result_peak, sharp_best_peak[10:0], fft_out_tag[6:5],
                            current.tag, current.range_origin, current.azimuth_origin, current.commit_count,
                            current.chip_exponent, current.axi_error, current.geometry_error,
                            current.input_saturated, reported.rate_centre, reported.rate_step,
diff -ruN a/rtl/mtr_sharp.sv b/rtl/mtr_sharp.sv
--- a/rtl/mtr_sharp.sv	2026-12-23 07:04:48.000000000 +0000
+++ b/rtl/mtr_sharp.sv	2026-12-23 07:59:43.001920308 +0000
@@ -80,12 +80,13 @@
   logic        unused_power;
 
   assign power = {1'b0, i_high_sq, 16'd0} + {{6{i_cross[14]}}, i_cross, 9'd0} + 30'(i_low_sq) +
-                 {1'b0, q_high_sq, 16'd0} + {{6{q_cross[14]}}, q_cross, 9'd0} + 30'(q_low_sq) + 30'd8192;
-  assign unused_power = ^power[13:0];
+                 {1'b0, q_high_sq, 16'd0} + {{6{q_cross[14]}}, q_cross, 9'd0} + 30'(q_low_sq) + 30'd512;
+  assign unused_power = ^power[9:0];
 
-  // The clamp at 65535 is left out because 15-bit inputs give at most 32768.
+  // The level is rounded at 2^10, because the stored spectrum is a quarter of the transform
+  // output. Inputs of 15 bits reach 2^19 there, so it clamps at 65535.
   always_ff @(posedge clk) begin
-    level_2 <= power[29:14];
+    level_2 <= (power[29:26] != 4'd0) ? 16'hffff : power[25:10];
   end
 
   // PEAK OF THE PASS
