diff -ruN a/model/mtr_model.py b/model/mtr_model.py
--- a/model/mtr_model.py	2026-12-23 07:04:48.000000000 +0000
+++ b/model/mtr_model.py	2026-12-23 08:45:35.912063240 +0000
@@ -13,6 +13,8 @@
 MASK16 = (1 << 16) - 1
 MASK32 = (1 << 32) - 1
 SHARPNESS_LIMIT = (1 << 44) - 1
+STORE_SHIFT = 2                    # the forward pass stores a quarter of its output
+LEVEL_SHIFT = 10                   # rounding of the squared output in the sharpness
 
 
 # INTEGER HELPERS
@@ -257,11 +259,15 @@
 
 # FORWARD PASS AND CORRELATION
 
+def store_scale(values):
+    return (values + (1 << (STORE_SHIFT - 1))) >> STORE_SHIFT
+
+
 def forward_pass(chip_i, chip_q):
     out_i, out_q, transform_saturated = transform(chip_i, chip_q)
     order = bitrev_order(chip_i.shape[-1])
-    spectrum_i, saturated_i = saturate(out_i[:, order], 12)
-    spectrum_q, saturated_q = saturate(out_q[:, order], 12)
+    spectrum_i, saturated_i = saturate(store_scale(out_i[:, order]), 12)
+    spectrum_q, saturated_q = saturate(store_scale(out_q[:, order]), 12)
     return spectrum_i, spectrum_q, transform_saturated or saturated_i or saturated_q
 
 
@@ -383,7 +389,7 @@
 
 
 def sharpness(out_i, out_q):
-    power = np.minimum(65535, (out_i * out_i + out_q * out_q + 8192) >> 14)
+    power = np.minimum(65535, (out_i * out_i + out_q * out_q + (1 << (LEVEL_SHIFT - 1))) >> LEVEL_SHIFT)
     total = min(SHARPNESS_LIMIT, int((power * power).sum()))
     peak = int(max(np.abs(out_i).max(), np.abs(out_q).max()))
     return total, peak
@@ -502,7 +508,7 @@
 def report_beats(target, commit_count=0):
     beat0 = (target.desc.tag | (target.r0 & MASK16) << 16 | (target.a0 & MASK16) << 32
              | (commit_count & 0xFF) << 48 | target.flags() << 56)
-    beat1 = ((target.chip_exponent & 0xFF) | target.output_exponent << 8
+    beat1 = ((target.chip_exponent & 0xFF) | (target.output_exponent + STORE_SHIFT) << 8
              | target.best.number << 16 | target.centroid.bin << 24 | target.best.rate << 32)
     beat2 = target.best.sharpness
     beat3 = ((target.centroid.angle & MASK16) | (target.centroid.velocity & MASK16) << 16
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 07:04:48.000000000 +0000
+++ b/model/test_model.py	2026-12-23 08:01:52.482993812 +0000
@@ -295,12 +295,27 @@
         for result in target.passes + [target.final]:
             exact = 0
             for i, q in zip(result.out_i.ravel().tolist(), result.out_q.ravel().tolist()):
-                exact += min(65535, (i * i + q * q + 8192) >> 14) ** 2
+                exact += min(65535, (i * i + q * q + 512) >> 10) ** 2
             expect(exact < model.SHARPNESS_LIMIT, f"pass {result.number}: sum {exact} clamps")
             expect(result.sharpness == exact,
                    f"tag {desc.tag:04x} pass {result.number}: sharpness {result.sharpness}, exact {exact}")
 
 
+def check_store_bound():
+    # Random-phase chips at full scale never clamp in the store, and a coherent tone at
+    # full scale on one axis clamps by one step, which is the bound's edge.
+    for case in (gen_cases.workload_case(), gen_cases.impulse_random_case()):
+        for desc in case.descriptors:
+            r0, a0, _ = model.chip_placement(case.configs[0], desc)
+            raw_i, raw_q, _ = model.fetch_sweep(case.memory, case.configs[0], r0, a0)
+            chip_i, chip_q, _ = model.scale_chip(raw_i, raw_q, model.chip_exponent(raw_i, raw_q))
+            spectrum_i, spectrum_q, saturated = model.forward_pass(chip_i, chip_q)
+            expect(not saturated, f"tag {desc.tag:04x}: the store clamps")
+    tone = np.full((model.R, model.N), 1024, np.int64)
+    spectrum_i, _, saturated = model.forward_pass(tone, np.zeros_like(tone))
+    expect(saturated and spectrum_i.max() == 2047, "a full-scale tone does not reach the store's limit")
+
+
 def check_regeneration():
     files = gen_cases.all_files()
     for name, text in files.items():
@@ -314,7 +329,7 @@
 
 CHECKS = (check_package, check_transform, check_cordic, check_tables, check_placement, check_bursts,
           check_bank_layout, check_point, check_smeared, check_edges, check_geometry,
-          check_sharpness_sum, check_regeneration)
+          check_sharpness_sum, check_store_bound, check_regeneration)
 
 
 # BROKEN MODELS, EACH OF WHICH ONE CHECK MUST CATCH
@@ -403,6 +418,7 @@
     (check_edges, "4 KB boundary ignored", "bin_bursts", lambda _: bursts_without_split),
     (check_geometry, "geometry flag never set", "chip_placement", placement_without_flag),
     (check_sharpness_sum, "sharpness sum in 22 bits", "sharpness", sharpness_in_22_bits),
+    (check_store_bound, "store at half scale", "store_scale", lambda _: lambda values: (values + 1) >> 1),
     (check_regeneration, "fetch scaling truncates", "scale_component", lambda _: scaling_without_rounding),
 )
 
