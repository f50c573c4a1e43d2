--- a/model/mtr_model.py	2026-12-24 04:41:04.888554301 +0000
+++ b/model/mtr_model.py	2026-12-24 04:41:52.665720219 +0000
@@ -15,6 +15,7 @@
 SHARPNESS_LIMIT = (1 << 44) - 1
 STORE_SHIFT = 2                    # the forward pass stores a quarter of its output
 LEVEL_SHIFT = 10                   # rounding of the squared output in the sharpness
+LEVEL_LIMIT = 65535                # clamp of the level q
 
 
 # INTEGER HELPERS
@@ -388,8 +389,16 @@
     return out_i, out_q, saturated_i or saturated_q
 
 
+def level(out_i, out_q):
+    return (out_i * out_i + out_q * out_q + (1 << (LEVEL_SHIFT - 1))) >> LEVEL_SHIFT
+
+
+def level_clamps(out_i, out_q):
+    return int((level(out_i, out_q) > LEVEL_LIMIT).sum())
+
+
 def sharpness(out_i, out_q):
-    power = np.minimum(65535, (out_i * out_i + out_q * out_q + (1 << (LEVEL_SHIFT - 1))) >> LEVEL_SHIFT)
+    power = np.minimum(LEVEL_LIMIT, level(out_i, out_q))
     total = min(SHARPNESS_LIMIT, int((power * power).sum()))
     peak = int(max(np.abs(out_i).max(), np.abs(out_q).max()))
     return total, peak
@@ -407,6 +416,7 @@
     out_q: np.ndarray = None
     transform_saturated: bool = False
     phase_saturated: bool = False
+    level_clamps: int = 0      # outputs whose q was clamped
 
 
 def search_pass(spectrum_i, spectrum_q, ks, number, u, cfg, walk_dc):
@@ -415,6 +425,7 @@
     rot_i, rot_q, result.phase_saturated = rotate(v_i, v_q, phase_index(result.rate, ks)[None, :])
     result.out_i, result.out_q, result.transform_saturated = transform(rot_i, rot_q, inverse=True)
     result.sharpness, result.peak = sharpness(result.out_i, result.out_q)
+    result.level_clamps = level_clamps(result.out_i, result.out_q)
     return result
 
 
@@ -460,10 +471,12 @@
     transform_saturated: bool = False
     phase_saturated: bool = False
     output_saturated: bool = False
+    level_clamped: bool = False
 
     def flags(self):
         bits = (self.axi_error, self.geometry_error, self.input_saturated,
-                self.transform_saturated, self.phase_saturated, self.output_saturated)
+                self.transform_saturated, self.phase_saturated, self.output_saturated,
+                self.level_clamped)
         return sum(int(bit) << position for position, bit in enumerate(bits))
 
 
@@ -494,6 +507,7 @@
     fine = [run(10 + j, fine_offset(u_best, j)) for j in range(8)]
     target.passes = coarse + fine
     target.best = best_of(target.passes)
+    target.level_clamped = any(result.level_clamps for result in target.passes)
 
     # pass 18
     target.final = run(PASSES, target.best.offset)
--- a/model/test_model.py	2026-12-24 04:41:04.888902153 +0000
+++ b/model/test_model.py	2026-12-24 05:06:58.340100954 +0000
@@ -316,6 +316,28 @@
     expect(saturated and spectrum_i.max() == 2047, "a full-scale tone does not reach the store's limit")
 
 
+def check_level_flag():
+    # q = 65,536 clamps and q = 65,535 does not
+    clamps = model.level_clamps(np.array([8192, -8192, 8191]), np.array([0, 0, 122]))
+    expect(clamps == 2, f"{clamps} of the levels 65,536, 65,536 and 65,535 clamp")
+
+    # Pass 18 of the E8 ship clamps as its best pass does. The wider ship's flag comes from
+    # passes other than its best, and only pass 1 of the diagonal line clamps.
+    case = gen_cases.level_clamp_case()
+    targets = [model.process_target(case.memory, case.configs[0], desc) for desc in case.descriptors]
+    heads = [model.report_beats(target)[0] >> 62 for target in targets]
+    expect(heads == [0, 1, 0, 0, 1], f"report beat 0 bits 63:62 by target {heads}")
+    walker, wide = targets[1], targets[4]
+    expect(walker.best.level_clamps and walker.final.level_clamps,
+           f"E8 ship: best pass {walker.best.number} and pass 18 clamp {walker.best.level_clamps}"
+           f" and {walker.final.level_clamps} levels")
+    expect(not wide.best.level_clamps and not wide.final.level_clamps,
+           f"wider ship: best pass {wide.best.number} clamps {wide.best.level_clamps} levels")
+    line = targets[3]
+    forward = model.level_clamps(*gen_cases.forward_output(case.memory, case.configs[0], line.desc))
+    expect(forward > 0 and line.flags() == 0, f"line: {forward} clamps in pass 1, flags {line.flags():02x}")
+
+
 def check_regeneration():
     files = gen_cases.all_files()
     for name, text in files.items():
@@ -329,7 +351,7 @@
 
 CHECKS = (check_package, check_transform, check_cordic, check_tables, check_placement, check_bursts,
           check_bank_layout, check_point, check_smeared, check_edges, check_geometry,
-          check_sharpness_sum, check_store_bound, check_regeneration)
+          check_sharpness_sum, check_store_bound, check_level_flag, check_regeneration)
 
 
 # BROKEN MODELS, EACH OF WHICH ONE CHECK MUST CATCH
@@ -419,6 +441,8 @@
     (check_geometry, "geometry flag never set", "chip_placement", placement_without_flag),
     (check_sharpness_sum, "sharpness sum in 22 bits", "sharpness", sharpness_in_22_bits),
     (check_store_bound, "store at half scale", "store_scale", lambda _: lambda values: (values + 1) >> 1),
+    (check_level_flag, "level flag never set", "level_clamps", lambda _: lambda out_i, out_q: 0),
+    (check_level_flag, "level clamps from 65,537", "LEVEL_LIMIT", lambda limit: limit + 1),
     (check_regeneration, "fetch scaling truncates", "scale_component", lambda _: scaling_without_rounding),
 )
 
