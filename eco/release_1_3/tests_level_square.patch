--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,7 +1,7 @@
 #!/usr/bin/env python3
 import random
 import sys
-from dataclasses import dataclass, field
+from dataclasses import dataclass, field, replace
 from pathlib import Path
 
 import numpy as np
@@ -451,8 +451,89 @@ def store_clamp_case():
     return CaseSpec("store_clamp", memory, [cfg], descriptors, notes, [ship])
 
 
+# LEVEL SQUARE
+# The level q is squared by bytes, and the high byte's square needs 16 bits from q = 46,592
+# (high byte 182) up. A square kept in 15 bits takes 2^31 off the pass's sum for each such
+# output. A walk of one range bin per frequency bin gathers tones laid out along the range
+# axis into one strong output.
+SQUARE_BASE = 0x00c00000       # first read of the first chip
+LEVEL_HIGH = 182 << 8
+SQUARE_LOSS = 1 << 31
+TONE_AMPLITUDE = 7000.0        # gathered to I = 7,000, so q = 47,852
+HARD_LIMIT = 16383
+HARD_CENTRE = 29
+
+
+def levels(result):
+    out_i, out_q = result.out_i.astype(np.int64), result.out_q.astype(np.int64)
+    half = 1 << (model.LEVEL_SHIFT - 1)
+    return np.minimum(65535, (out_i * out_i + out_q * out_q + half) >> model.LEVEL_SHIFT)
+
+
+def short_square_best(target):
+    # best pass when every output at or above LEVEL_HIGH loses SQUARE_LOSS
+    short = []
+    for result in target.passes:
+        outputs = int((levels(result) >= LEVEL_HIGH).sum())
+        short.append(replace(result, sharpness=result.sharpness - SQUARE_LOSS * outputs))
+    if model.best_of(short[:8]).offset != model.best_of(target.passes[:8]).offset:
+        raise ValueError(f"level_square: tag {target.desc.tag:04x} moves its coarse search, "
+                         "so the fine passes differ")
+    return model.best_of(short)
+
+
+def gathered_tones(scene, row, amplitude):
+    n = np.arange(N)
+    for k in range(N):
+        ks = k if k < N // 2 else k - N
+        scene.add(row + R // 2 + ks, 0, amplitude * np.exp(2j * np.pi * k * n / N)[None, :])
+
+
+def hard_limited_tones(scene, row, centre):
+    # a = 2 pi k (n - 4) / 32, kept in 32nds of a turn, so the zeros of cos and sin are exact
+    n = np.arange(N)
+    for k in range(N):
+        ks = ((k - centre + N // 2) % N) - N // 2
+        turn = (k * (n - 4)) % N
+        i = np.where((turn <= N // 4) | (turn >= 3 * N // 4), HARD_LIMIT, -HARD_LIMIT)
+        q = np.where(turn <= N // 2, HARD_LIMIT, -HARD_LIMIT)
+        scene.add(row + R // 2 + ks, 0, (i + 1j * q)[None, :])
+
+
+def level_square_case():
+    # The stride is one chip row, so the two chips' bins lie back to back from SQUARE_BASE,
+    # no bin crosses 4 KB and the scene file stays small. A stride of 64 KB would need 4 MB of
+    # scene for one chip.
+    stride = 4 * N
+    descriptors = [Descriptor(100, 200, 0x900), Descriptor(164, 200, 0x901)]
+    first = descriptors[0]
+    scene_base = SQUARE_BASE - (first.range_bin - R // 2) * stride - 4 * (first.line - N // 2)
+    cfg = ship_config(scene_base, 4000, 4000, stride=stride, rate_centre=0, rate_step=0,
+                      walk_gain=512, walk_dc_scale=0, vel_scale=0, offset_scale=0)
+    scene = Scene(SQUARE_BASE, 2 * R, N, stride=stride)
+    gathered_tones(scene, 0, TONE_AMPLITUDE)
+    scene.set_sample(0, 0, HARD_LIMIT, 0)
+    hard_limited_tones(scene, R, HARD_CENTRE)
+    memory = scene.memory()
+
+    bright, lost = (model.process_target(memory, cfg, desc) for desc in descriptors)
+    if not (levels(bright.best) >= LEVEL_HIGH).any():
+        raise ValueError(f"level_square: the tones reach q = {levels(bright.best).max()} in pass "
+                         f"{bright.best.number}")
+    moved = short_square_best(lost)
+    if moved.number == lost.best.number:
+        raise ValueError(f"level_square: the hard-limited tones keep best pass {moved.number} "
+                         "with the short square")
+    notes = [f"tones of 7,000 gathered by a walk of 512, q = {levels(bright.best).max():,} "
+             f"in pass {bright.best.number}",
+             f"hard-limited tones, best pass {lost.best.number}, {moved.number} "
+             "with the short square"]
+    return CaseSpec("level_square", memory, [cfg], descriptors, notes)
+
+
 BUILDERS = (workload_case, point_case, smeared_case, impulse_random_case, edges_case,
-            geometry_case, config_case, pair_case, centroid_edge_case, store_clamp_case)
+            geometry_case, config_case, pair_case, centroid_edge_case, store_clamp_case,
+            level_square_case)
 
 
 def build_cases(names=None):
--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -1161,6 +1161,21 @@ module mtr_tb;
     finish_idle();
   endtask
 
+  // A square of the level that drops 2^31 from q = 46,592 up shows in the first target's
+  // sharpness and in the second target's best pass, output exponent and chip.
+  task automatic test_level_square();
+    ar_stall = 0;
+    r_stall = 0;
+    t_stall = 0;
+    power_on(200.0);
+    load_case("level_square");
+    configure(0);
+    for (int d = 0; d < desc_count; d++) det_queue.push_back(d);
+    wait_reports(desc_count);
+    $display("level_square: %0d reports from a fresh power-on", out_target);
+    finish_idle();
+  endtask
+
   task automatic test_stalls();
     logic [31:0] status;
     power_on(200.0);
@@ -1797,6 +1812,8 @@ module mtr_tb;
     end else if (test_name == "store_clamp") begin
       cycle_limit = 200000;
       test_store_clamp();
+      cycle_limit = cycle + 120000;
+      test_level_square();
     end else if (test_name == "regs") begin
       cycle_limit = 200000;
       test_regs();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -126,6 +126,13 @@ its chip at either transform length.
      - 128 x 64
      - chips whose forward output passes 12 bits and fits the quarter-scale store, and a
        ship smeared over the whole chip that leaves with output exponent 1
+   * - level_square
+     - 2
+     - 1
+     - 128 x 32, stride 128 bytes
+     - tones that a walk of one range bin per frequency bin gathers into one output with
+       q of at least 46,592, in a best pass that a 2^31 short square leaves in place and in
+       one that it loses
 
 The edges case stores 64 lines in a 320-byte stride, so every bin is followed by 64 bytes
 of full-scale filler (0x7FFF8000 samples). A read that misses its bin then changes the chip
@@ -138,8 +145,10 @@ descriptor. Descriptors 4 and 6 have two. Descriptors 4 and 5 have no error beat
 
 At N = 32 the forward and inverse transforms together have a gain of 2, where at N = 64
 they have 1. The forward pass stores a quarter of its output, so refocused chips leave at
-half the input's scale, and only the smeared ship of store_clamp reaches output exponent 1.
-No committed case sets the transform or the phase flag.
+half the input's scale, and of the ships only the smeared ship of store_clamp reaches output
+exponent 1. The level_square chips are gathered into a single output and leave with
+e_o = 2 and 3. Descriptor 1 of level_square is the only committed target that sets the
+transform flag, and no committed case sets the phase flag.
 
 In the centroid_edge case a sum of exactly -2^b must be shifted one bit further than its
 neighbour -(2^b - 1) before the CORDIC. The tone of each chip brings its sum within 1% of
@@ -161,3 +170,38 @@ u is 15, so p_true = RATE_STEP = 2^31/N turns bin k_s by k_s^2/(2N) and spreads
 evenly over all 32 lines. WALK_GAIN and WALK_DC_SCALE are zero and the ship's Doppler lies
 on its centroid bin, so it refocuses to a peak of 2,891 on an axis and leaves with output
 exponent 1. The bench fails the case's run if any of its reports shows the transform flag.
+
+The level_square case checks the square of the level q in the sharpness sum. The RTL forms
+it by bytes of q, and the high byte's square needs all 16 bits from q = 46,592 (high byte
+182) up. A square kept in 15 bits makes each such output 2^31 short. Both descriptors run
+under one set. SCENE_SIZE is 4,000 bins by 4,000 lines, RATE_CENTRE, RATE_STEP,
+WALK_DC_SCALE, VEL_SCALE and OFFSET_SCALE are zero, and WALK_GAIN is 512, so pass 6 (u = 8)
+walks one range bin per frequency bin. The stride is 4N = 128 bytes, which places the 64
+bins of each chip back to back from byte address 0x00C00000, so no bin crosses 4 KB and the
+scene file holds only the two chips. A realistic stride of 64 KB would need 4 MB of scene
+memory for one chip, more than the bench holds. SCENE_BASE is 0x00BFDB20, so that the chip
+of descriptor 0, origin (68, 184), starts at that address. Descriptor 1 has origin
+(132, 184).
+
+Chip range bin 32 + k_s of descriptor 0 holds the tone (7,000 cos(2 pi k n/32),
+7,000 sin(2 pi k n/32)) over lines n, rounded, for every frequency bin k with signed
+frequency k_s, and range bin 0, line 0 holds (16,383, 0). The sample at 16,383 sets chip
+exponent 4. The centroid bin is 0, and pass 6 gathers all 32 tones into one output at
+I = 7,000, Q = 0, with q = 47,852. Its sharpness is 2,289,813,904, the best pass is 6, the
+output exponent is 4 (e_o = 2) and the flags are clear. A 2^31 short square gives
+142,330,256 in report beat 2 and changes nothing else.
+
+Descriptor 1 holds hard-limited tones. For each k, chip range bin 32 + k_s holds
+(16,383 sign(cos a), 16,383 sign(sin a)) with a = 2 pi k (n - 4)/32 and k_s taken about bin
+29, and +16,383 where the cosine or sine is zero. All 32 frequency bins carry the same power,
+so their lag-one sums cancel and only the limiter's distortion is left, which puts the
+centroid at bin 0 and not at 29. Pass 6 gathers the chip into one output that clamps at
+16,383 in the inverse transform (q = 65,535), so the report shows the transform flag. The
+best pass is 6, with sharpness 4,542,572,024 and output exponent 5 (e_o = 3). With a short
+square, pass 6 falls to 2,395,088,376, below pass 13 (u = 7) at 2,609,407,848, and pass 18
+then refocuses at u = 7 with output exponent 4. Beats 1 and 2 of the report and 992 of the
+1,024 chip beats then differ.
+
+The case has no bench run of its own. The store_clamp run (seed 9) runs it after the
+store_clamp case, from a fresh power-on, with no stalls on the fabric or the stream, so the
+bench keeps its 12 runs.
