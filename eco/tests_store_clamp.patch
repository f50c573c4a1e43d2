diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 07:49:40.000000000 +0000
+++ b/design.json	2026-12-23 08:25:29.809541932 +0000
@@ -50,7 +50,8 @@
       "+test=bist +seed=7",
       "+test=bist_fault +sram_fault=u_chip_pair2/u_ram1 +sram_fault_kind=data +sram_fault_bit=29",
       "+test=bist_fault +sram_fault=u_out_pair1/u_ram0 +sram_fault_kind=mask +sram_fault_bit=6",
-      "+test=bist_midpass +seed=8"
+      "+test=bist_midpass +seed=8",
+      "+test=store_clamp +seed=9"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 07:49:40.000000000 +0000
+++ b/model/gen_cases.py	2026-12-23 08:37:25.091548598 +0000
@@ -396,8 +396,63 @@
     return CaseSpec("centroid_edge", scene.memory(), [cfg], descriptors, notes)
 
 
+# STORE CLAMP
+# Release 1.0 stored the forward output as it came, clamped to 12 bits. The quarter-scale
+# store clamps only from 8,190, where the 32 samples of a bin add in phase with a mean
+# magnitude above 1,023.
+LINE_AMPLITUDE = 32700.0       # scales to 1,022, so a coherent line on an axis stays under 8,190
+
+
+def doppler_line(scene, doppler, phases, wander):
+    # each bin starts at its own phase, and each sample strays by up to wander turns
+    n = np.arange(N)
+    jitter = np.array([[scene.random.uniform(-wander, wander) for _ in n] for _ in range(R)])
+    return np.exp(2j * np.pi * (doppler * n[None, :] + phases[:, None] + jitter))
+
+
+def store_clamps(memory, cfg, desc):
+    # forward output components past 12 bits, as they leave the transform and as stored
+    r0, a0, _ = model.chip_placement(cfg, desc)
+    raw_i, raw_q, _ = model.fetch_sweep(memory, cfg, r0, a0)
+    chip_i, chip_q, _ = model.scale_chip(raw_i, raw_q, model.chip_exponent(raw_i, raw_q))
+    output = np.stack(model.transform(chip_i, chip_q)[:2])
+    return [int((model.saturate(values, 12)[0] != values).sum())
+            for values in (output, model.store_scale(output))]
+
+
+def store_clamp_case():
+    scene = Scene(0x00800000, 2 * R, 2 * N, seed=20)
+    cfg = ship_config(scene.base, 2 * R, 2 * N, rate_centre=STEP // 16, walk_gain=0, walk_dc_scale=0)
+    starts = np.array([scene.random.random() for _ in range(R)])
+    quarters = np.array([scene.random.randrange(4) / 4 for _ in range(R)])
+    scene.add(0, 0, LINE_AMPLITUDE * doppler_line(scene, -0.375, starts, 0.3))
+    scene.add(0, N, LINE_AMPLITUDE * doppler_line(scene, 0.25, quarters, 0.0))
+    scene.add_random_phase(32767, r0=R, a0=0, bins=R, lines=N)
+
+    # At u = 15 the rate is STEP = 2^31/N, which turns bin k_s by k_s^2/(2N), so the flat
+    # spectrum spreads the ship evenly over all N lines. Its Doppler lies on the centroid bin,
+    # which puts the refocused peak on an axis.
+    ship = Ship(R, N, 0.3, 15, amplitude=32700.0, spread=None, range_width=0.3)
+    ship.place(scene, cfg)
+
+    memory = scene.memory()
+    descriptors = [Descriptor(R // 2, N // 2, 0x700), Descriptor(R // 2, 3 * N // 2, 0x701),
+                   Descriptor(3 * R // 2, N // 2, 0x702), ship.descriptor(0x703)]
+    clamps = [store_clamps(memory, cfg, desc) for desc in descriptors]
+    if any(stored for _, stored in clamps) or not all(output for output, _ in clamps[:3]):
+        raise ValueError(f"store_clamp: components past 12 bits as output and as stored {clamps}")
+    smeared = model.process_target(memory, cfg, descriptors[3])
+    if smeared.output_exponent < 1:
+        raise ValueError(f"store_clamp: the smeared ship refocuses to a peak of {smeared.best.peak}")
+    notes = [f"Doppler line at -0.375 PRF, coherence 0.5, {clamps[0][0]} outputs past 12 bits",
+             f"coherent line at +0.25 PRF on the axes, {clamps[1][0]} outputs past 12 bits",
+             f"full-scale random phase, {clamps[2][0]} outputs past 12 bits",
+             f"ship smeared over {smeared_lines(scene, ship)} lines, refocused peak {smeared.best.peak}"]
+    return CaseSpec("store_clamp", memory, [cfg], descriptors, notes, [ship])
+
+
 BUILDERS = (workload_case, point_case, smeared_case, impulse_random_case, edges_case,
-            geometry_case, config_case, pair_case, centroid_edge_case)
+            geometry_case, config_case, pair_case, centroid_edge_case, store_clamp_case)
 
 
 def build_cases(names=None):
diff -ruN a/tb/mtr_tb.sv b/tb/mtr_tb.sv
--- a/tb/mtr_tb.sv	2026-12-23 07:49:40.000000000 +0000
+++ b/tb/mtr_tb.sv	2026-12-23 09:07:42.193110062 +0000
@@ -355,6 +355,7 @@
   longint      tgt_accept_cycle [MAX_TARGETS];
   longint      tgt_report_cycle [MAX_TARGETS];
   realtime     tgt_report_time [MAX_TARGETS];
+  logic [7:0]  tgt_flags [MAX_TARGETS];          // report flags as streamed
   int          fill_total = 0;
   int          fill_commits [MAX_TARGETS];
   longint      fill_cycle [MAX_TARGETS];
@@ -449,6 +450,7 @@
     tgt_accept_cycle[tgt_total] = cycle;
     tgt_report_cycle[tgt_total] = -1;
     tgt_report_time[tgt_total] = 0.0;
+    tgt_flags[tgt_total] = '0;
     tgt_total++;
     last_progress = cycle;
   endfunction
@@ -635,8 +637,8 @@
   // With every live register zero, each bin of a chip starts at byte address 0. No case maps
   // a scene word below 4N bytes, so every beat is a DECERR and the chip holds zeros. Such a
   // target has r0 = a0 = 0, the AXI error and geometry flags, chip exponent -10, zero
-  // sharpness in every pass (pass 2 wins the tie), output exponent 0 and a zero chip. Its
-  // centroid angle is the sum of the CORDIC step angles.
+  // sharpness in every pass (pass 2 wins the tie), a zero chip and output exponent 2, which
+  // is its shift of 0 plus 2. Its centroid angle is the sum of the CORDIC step angles.
   localparam real PI = 3.14159265358979323846;
   int          reset_reports = 0;                // reports checked against the reset set
 
@@ -655,7 +657,7 @@
     centroid_bin = ((int'(theta) * N + 32768) >>> 16) & (N - 1);
     case (beat)
       0: return {8'h03, 8'h00, 16'h0, 16'h0, desc_value[desc][47:32]};
-      1: return {32'h0, 8'(centroid_bin), 8'd2, 8'd0, 8'hF6};
+      1: return {32'h0, 8'(centroid_bin), 8'd2, 8'd2, 8'hF6};  // best pass, output and chip exponents
       2: return 64'h0;
       3: return {desc_value[desc][31:16], 16'h0, 16'h0, theta};
       default: return 64'h0;
@@ -721,6 +723,7 @@
     if (out_beat == 0) begin
       tgt_report_cycle[out_target] = cycle;
       tgt_report_time[out_target] = $realtime;
+      tgt_flags[out_target] = data[63:56];
       start_report(data[55:48]);
     end
     if (out_set == set_count) begin
@@ -741,6 +744,15 @@
     end
   endtask
 
+  localparam int TRANSFORM_FLAG = 3;             // of the flags in report beat 0, bits 63:56
+
+  function automatic int transform_reports();
+    int count;
+    count = 0;
+    for (int t = 0; t < out_target; t++) count += int'(tgt_flags[t][TRANSFORM_FLAG]);
+    return count;
+  endfunction
+
   always @(posedge clk) begin
     if (rst_n === 1'b1) begin
       if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
@@ -1077,6 +1089,7 @@
       $display("FIGURE target_cycles %0d", (total + intervals / 2) / intervals);
       $display("FIGURE peak_from_ns %0d", longint'(tgt_report_time[1]));
       $display("FIGURE peak_to_ns %0d", longint'(tgt_report_time[desc_count - 1]));
+      $display("FIGURE workload_transform_flags %0d", transform_reports());
       if (total > longint'(TARGET_LIMIT) * intervals)
         fail($sformatf("workload: %0d cycles between reports, the limit is %0d", total / intervals, TARGET_LIMIT));
     end
@@ -1113,6 +1126,20 @@
     finish_idle();
   endtask
 
+  task automatic test_store_clamp();
+    power_on(200.0);
+    load_case("store_clamp");
+    configure(0);
+    for (int d = 0; d < desc_count; d++) det_queue.push_back(d);
+    wait_reports(desc_count);
+    for (int t = 0; t < desc_count; t++)
+      if (tgt_flags[t][TRANSFORM_FLAG])
+        fail($sformatf("store_clamp: target %0d (tag %h) reports a transform clamp", t,
+                       desc_value[tgt_desc[t]][47:32]));
+    $display("store_clamp: %0d reports, %0d with the transform flag", desc_count, transform_reports());
+    finish_idle();
+  endtask
+
   task automatic test_stalls();
     logic [31:0] status;
     power_on(200.0);
@@ -1418,7 +1445,7 @@
 
     // rst_n alone in pass 2 of that target, a descriptor held across the release. The held
     // target runs on the reset live set, so its chip is zero and its report must show output
-    // exponent 0 whatever peak the cut pass had reached.
+    // exponent 2 (no shift) whatever peak the cut pass had reached.
     wait (fill_total >= 1);
     clk_wait(3500);
     pulse_reset(160.0, 1'b1, 1'b0, 0);
@@ -1571,6 +1598,9 @@
     end else if (test_name == "edges") begin
       cycle_limit = 450000;
       test_edges();
+    end else if (test_name == "store_clamp") begin
+      cycle_limit = 200000;
+      test_store_clamp();
     end else if (test_name == "regs") begin
       cycle_limit = 200000;
       test_regs();
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-23 07:49:40.000000000 +0000
+++ b/tests/cases/README.rst	2026-12-23 08:30:00.753377671 +0000
@@ -85,8 +85,7 @@
      - 1
      - 1
      - 128 x 64
-     - ship smeared over about 7 lines whose refocused peak exceeds 12 bits (output
-       exponent 1)
+     - ship smeared over about 7 lines
    * - impulse_random
      - 2
      - 1
@@ -121,6 +120,12 @@
      - 128 x 32
      - tones at +0.48 and -0.27 PRF whose lag-one sums are exactly C_I = -2^29 and
        C_Q = -2^27
+   * - store_clamp
+     - 4
+     - 1
+     - 128 x 64
+     - chips whose forward output passes 12 bits and fits the quarter-scale store, and a
+       ship smeared over the whole chip that leaves with output exponent 1
 
 The edges case stores 64 lines in a 320-byte stride, so every bin is followed by 64 bytes
 of full-scale filler (0x7FFF8000 samples). A read that misses its bin then changes the chip
@@ -132,12 +137,27 @@
 descriptor. Descriptors 4 and 6 have two. Descriptors 4 and 5 have no error beat.
 
 At N = 32 the forward and inverse transforms together have a gain of 2, where at N = 64
-they have 1, so refocused peaks run higher and several ship targets leave with output
-exponent 1. The random-phase chips of workload and impulse_random set the transform and
-phase flags, as they do at N = 64.
+they have 1. The forward pass stores a quarter of its output, so refocused chips leave at
+half the input's scale, and only the smeared ship of store_clamp reaches output exponent 1.
+No committed case sets the transform or the phase flag.
 
 In the centroid_edge case a sum of exactly -2^b must be shifted one bit further than its
 neighbour -(2^b - 1) before the CORDIC. The tone of each chip brings its sum within 1% of
 the edge, and bin 0 of the chip, overwritten with a run of samples of 512 turning by -1 or -j
 and two short pairs, makes up the exact remainder. The other sum is moved, by at most 2^18,
 to a value at which the centroid angle at the edge differs from the one at the neighbour.
+
+The store_clamp case lies between the limits of the two stores. Release 1.0 stored the
+forward output as it came, clamped to 12 bits, and the quarter-scale store clamps it only
+outside -8,194 to 8,189. Descriptor 0 holds a full-scale Doppler line at -0.375 PRF whose
+phase strays by up to 0.3 turns at every sample, so the samples of a bin add at about half
+strength (coherence 0.5) and the largest output component is 4,814. Descriptor 1 holds a
+coherent line at +0.25 PRF whose samples lie on the axes at 1,022 after scaling. It reaches
+8,176 and is stored as 2,044. Descriptor 2 is full-scale random phase. Of the output
+components of these three chips, 164, 64 and 183 pass 12 bits, and none clamps in the store.
+
+Descriptor 3 holds a ship with a flat spectrum. RATE_CENTRE is RATE_STEP/16 and the ship's
+u is 15, so p_true = RATE_STEP = 2^31/N turns bin k_s by k_s^2/(2N) and spreads the ship
+evenly over all 32 lines. WALK_GAIN and WALK_DC_SCALE are zero and the ship's Doppler lies
+on its centroid bin, so it refocuses to a peak of 2,891 on an axis and leaves with output
+exponent 1. The bench fails the case's run if any of its reports shows the transform flag.
