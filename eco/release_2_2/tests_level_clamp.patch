--- a/model/gen_cases.py	2026-12-24 04:41:04.892804212 +0000
+++ b/model/gen_cases.py	2026-12-24 05:06:58.339622948 +0000
@@ -410,12 +410,16 @@
     return np.exp(2j * np.pi * (doppler * n[None, :] + phases[:, None] + jitter))
 
 
-def store_clamps(memory, cfg, desc):
-    # forward output components past 12 bits, as they leave the transform and as stored
+def forward_output(memory, cfg, desc):
     r0, a0, _ = model.chip_placement(cfg, desc)
     raw_i, raw_q, _ = model.fetch_sweep(memory, cfg, r0, a0)
     chip_i, chip_q, _ = model.scale_chip(raw_i, raw_q, model.chip_exponent(raw_i, raw_q))
-    output = np.stack(model.transform(chip_i, chip_q)[:2])
+    return model.transform(chip_i, chip_q)[:2]
+
+
+def store_clamps(memory, cfg, desc):
+    # forward output components past 12 bits, as they leave the transform and as stored
+    output = np.stack(forward_output(memory, cfg, desc))
     return [int((model.saturate(values, 12)[0] != values).sum())
             for values in (output, model.store_scale(output))]
 
@@ -451,8 +455,70 @@
     return CaseSpec("store_clamp", memory, [cfg], descriptors, notes, [ship])
 
 
+# LEVEL CLAMP
+# A ship that walks one range bin per frequency bin puts each frequency bin in a range bin of
+# its own, so every range bin of its chip holds a tone near full scale. The search gathers
+# them into one output again, whose level passes 65,535 near the true rate.
+WALK_SPREAD = 10.0             # bins, where SPREAD leaves the gathered peak under the clamp
+DIAGONAL_AMPLITUDE = 45255.0   # components of 32,000 at 45 degrees
+
+
+def level_clamp_case():
+    scene = Scene(0x00a00000, 2 * R, 3 * N, seed=28)
+    # WALK_DC_SCALE turns the centroid of +0.25 PRF (theta 16,384) into a walk of 4,096, and
+    # with no WALK_GAIN every pass takes that walk.
+    cfg = ship_config(scene.base, 2 * R, 3 * N, walk_gain=0, walk_dc_scale=16384)
+    ships = [Ship(0, 0, -0.1, -7),
+             Ship(0, N, 0.25, 9, amplitude=32700.0, spread=WALK_SPREAD, range_width=0.3),
+             Ship(R, N, 0.25, 9, amplitude=32700.0),
+             Ship(0, 2 * N, 0.25, 9, amplitude=32700.0, spread=WALK_SPREAD, range_width=0.4)]
+
+    # A line at +0.25 PRF on the diagonals fills one frequency bin of every range bin with
+    # 8,000 on each axis after the forward transform, a level of 125,000. The search spreads
+    # that bin over all N lines again, so only pass 1 clamps.
+    diagonals = np.array([scene.random.randrange(4) / 4 + 0.125 for _ in range(R)])
+    scene.add(R, 0, DIAGONAL_AMPLITUDE * doppler_line(scene, 0.25, diagonals, 0.0))
+    case = ship_case("level_clamp", scene, cfg, ships)
+    places = [ship.descriptor(0) for ship in ships[:3]] + [Descriptor(3 * R // 2, N // 2, 0),
+                                                         ships[3].descriptor(0)]
+    case.descriptors = [Descriptor(place.range_bin, place.line, 0x800 + index)
+                        for index, place in enumerate(places)]
+
+    targets = [model.process_target(case.memory, cfg, desc) for desc in case.descriptors]
+    search = [[result.level_clamps for result in target.passes] for target in targets]
+    forward = [model.level_clamps(*forward_output(case.memory, cfg, desc))
+               for desc in case.descriptors]
+    walker, wide = targets[1], targets[4]
+
+    # review row E8: a dip at the true u, and the best pass two sixteenths below it
+    levels = {result.offset: result.sharpness for result in walker.passes}
+    u = ships[1].u
+    dip = levels[u - 2] > levels[u] < levels[u + 2]
+    if walker.flags() != 0x40 or walker.best.offset != u - 2 or not dip:
+        raise ValueError(f"level_clamp: flags {walker.flags():02x}, best u {walker.best.offset}, "
+                         f"clamps by pass {search[1]}")
+    if wide.flags() != 0x40 or wide.best.level_clamps:
+        raise ValueError(f"level_clamp: wider ship flags {wide.flags():02x}, best pass "
+                         f"{wide.best.number}, clamps by pass {search[4]}")
+    if any(sum(search[index]) or targets[index].flags() for index in (0, 2, 3)) or not forward[3]:
+        raise ValueError(f"level_clamp: clamps by pass {search}, in pass 1 {forward}")
+
+    def clamped(target):
+        return ", ".join(str(result.number) for result in target.passes if result.level_clamps)
+
+    case.notes = [f"{case.notes[0]}, no clamp",
+                  f"{case.notes[1]}, walk 4,096, level clamps in passes {clamped(walker)}, "
+                  f"best pass {walker.best.number}",
+                  f"{case.notes[2]}, walk 4,096, spread {SPREAD:.0f} bins, no clamp",
+                  f"line at +0.25 PRF on the diagonals, {forward[3]} level clamps in pass 1 and none after",
+                  f"{case.notes[3]}, range width 0.4, level clamps in passes {clamped(wide)}, "
+                  f"best pass {wide.best.number}"]
+    return case
+
+
 BUILDERS = (workload_case, point_case, smeared_case, impulse_random_case, edges_case,
-            geometry_case, config_case, pair_case, centroid_edge_case, store_clamp_case)
+            geometry_case, config_case, pair_case, centroid_edge_case, store_clamp_case,
+            level_clamp_case)
 
 
 def build_cases(names=None):
--- a/tb/mtr_tb.sv	2026-12-24 04:41:04.893097692 +0000
+++ b/tb/mtr_tb.sv	2026-12-24 05:36:17.375559435 +0000
@@ -745,14 +745,21 @@
   endtask
 
   localparam int TRANSFORM_FLAG = 3;             // of the flags in report beat 0, bits 63:56
+  localparam int LEVEL_FLAG = 6;
+  localparam int PASS_CYCLES = N * R;            // one read a cycle
+  localparam int PASS_LIMIT = PASS_CYCLES + 128; // 96 of pass tail and 32 for the drain
 
-  function automatic int transform_reports();
+  function automatic int flag_reports(input int flag);
     int count;
     count = 0;
-    for (int t = 0; t < out_target; t++) count += int'(tgt_flags[t][TRANSFORM_FLAG]);
+    for (int t = 0; t < out_target; t++) count += int'(tgt_flags[t][flag]);
     return count;
   endfunction
 
+  function automatic int transform_reports();
+    return flag_reports(TRANSFORM_FLAG);
+  endfunction
+
   always @(posedge clk) begin
     if (rst_n === 1'b1) begin
       if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
@@ -1140,6 +1147,76 @@
     finish_idle();
   endtask
 
+  // The sink stops three beats before the end of a chip, after the drain has read all of it.
+  // The next target's pass 18 then runs and its report is taken, but the report waits behind
+  // those beats until the target after it has searched for a while, so its beat 0 must still
+  // show the flag from the take.
+  task automatic hold_chip_end(input int target, input int later, input int extra);
+    wait (out_target == target && out_beat == TARGET_BEATS - 3);
+    tready_block = 1'b1;
+    wait (ar_target > later || (ar_target == later && ar_started));
+    clk_wait(extra);
+    last_progress = cycle;
+    tready_block = 1'b0;
+  endtask
+
+  // The sink stops halfway through a chip, before the drain's last read of the output bank,
+  // so the next target's pass 18 waits for the bank and its report is taken only after the
+  // release. Its beat 0 must then follow the chip's last beat by exactly one pass 18. Sooner
+  // means pass 18 ran on a bank the drain still owned, and later means the hold ended before
+  // the search reached pass 18.
+  task automatic hold_mid_chip(input int target, input int length);
+    longint chip_end, delay;
+    wait (out_target == target && out_beat == REPORT_BEATS + CHIP_BEATS / 2);
+    tready_block = 1'b1;
+    clk_wait(length);
+    last_progress = cycle;
+    tready_block = 1'b0;
+
+    wait (out_target == target + 1);
+    chip_end = cycle;
+    wait (out_target > target + 1 || out_beat > 0);
+    delay = tgt_report_cycle[target + 1] - chip_end;
+    $display("level_clamp: sink held %0d cycles in target %0d, target %0d reports %0d cycles after it",
+             length, target, target + 1, delay);
+    if (delay < PASS_CYCLES || delay > PASS_LIMIT)
+      fail($sformatf("level_clamp: target %0d reports %0d cycles after the held chip, not one pass 18 later",
+                     target + 1, delay));
+  endtask
+
+  task automatic test_level_clamp();
+    int order [6] = '{0, 1, 2, 3, 4, 3};
+    int fills, flagged;
+    power_on(200.0);
+    load_case("level_clamp");
+    configure(0);
+
+    // the walking ships after and before quiet targets, and the line after both kinds
+    foreach (order[i]) det_queue.push_back(order[i]);
+    hold_chip_end(0, 3, 4000);
+    hold_chip_end(2, 5, 16000);
+    hold_mid_chip(3, 30000);
+    wait_idle();
+    flagged = flag_reports(LEVEL_FLAG);
+    $display("level_clamp: %0d reports, %0d with the level flag", out_target, flagged);
+    if (flagged == 0) fail("level_clamp: no report shows the level flag");
+
+    // rst_n in the walker's fine passes, after its clamp in pass 6, then a quiet ship
+    fills = fill_total;
+    det_queue.push_back(1);
+    wait (fill_total > fills);
+    clk_wait(24000);
+    pulse_reset(160.0, 1'b1, 1'b0, -1);
+    configure(0);
+    det_queue.push_back(2);
+    wait_reports(1);
+    $display("level_clamp: after rst_n in the walker's passes, tag %h reports flags %h",
+             desc_value[tgt_desc[0]][47:32], tgt_flags[0]);
+    flagged += flag_reports(LEVEL_FLAG);
+    $display("FIGURE clamp_flag_reports %0d", flagged);
+    finish_idle();
+  endtask
+
   task automatic test_stalls();
     logic [31:0] status;
     power_on(200.0);
@@ -1601,6 +1678,8 @@
     end else if (test_name == "store_clamp") begin
       cycle_limit = 200000;
       test_store_clamp();
+      cycle_limit = cycle + 400000;
+      test_level_clamp();
     end else if (test_name == "regs") begin
       cycle_limit = 200000;
       test_regs();
--- a/tests/cases/README.rst	2026-12-24 04:41:04.893515255 +0000
+++ b/tests/cases/README.rst	2026-12-24 05:38:57.838512391 +0000
@@ -126,6 +126,12 @@
      - 128 x 64
      - chips whose forward output passes 12 bits and fits the quarter-scale store, and a
        ship smeared over the whole chip that leaves with output exponent 1
+   * - level_clamp
+     - 5
+     - 1
+     - 128 x 96
+     - two ships walking one range bin per frequency bin whose level q clamps in the
+       search, two ships that stay under the clamp, and a line whose q clamps in pass 1 only
 
 The edges case stores 64 lines in a 320-byte stride, so every bin is followed by 64 bytes
 of full-scale filler (0x7FFF8000 samples). A read that misses its bin then changes the chip
@@ -161,3 +167,44 @@
 evenly over all 32 lines. WALK_GAIN and WALK_DC_SCALE are zero and the ship's Doppler lies
 on its centroid bin, so it refocuses to a peak of 2,891 on an axis and leaves with output
 exponent 1. The bench fails the case's run if any of its reports shows the transform flag.
+
+The level_clamp case holds the ship of review row E8 (design review, section Release 1.1
+review). WALK_GAIN is zero and WALK_DC_SCALE is 16,384, so the centroid of +0.25 PRF (theta
+16,384) gives every pass a walk of 4,096, one range bin per frequency bin. Descriptor 1 is
+that ship at 32,700 with u = 9, a Gaussian spectrum 10 bins wide and a range width of 0.3
+bins. Each frequency bin of its chip sits in a range bin of its own, and the search gathers
+them into one output again. The level q passes 65,535 on one output in each of passes 6, 13,
+14 and 15 (u = 8, 7, 9 and 11). The sharpness dips at u = 9, whose peak of 11,307 loses most
+to the clamp, and the best pass is pass 13 at u = 7, which pass 18 repeats with its clamp.
+Passes 13 and 15 are 0.02% apart, so the noise decides between u = 7 and u = 11. The report
+shows the level flag, beat 0 bit 62, and no other flag.
+
+Descriptor 4 is the same ship with a range width of 0.4 bins. Its q clamps in passes 6 and
+14 only, and its best pass, pass 13, stays under the clamp, so its flag comes from passes
+other than the best. Descriptor 2 has the same walk at the usual spread of 3 bins, and its
+peak of 1,620 stays well under the clamp. Descriptor 0 is a ship at -0.10 PRF.
+
+Descriptor 3 holds a line at +0.25 PRF whose samples lie on the diagonals with 32,000 on each
+axis. The forward transform gathers each range bin into one frequency bin of about 8,000 on
+each axis, a level of 125,000, so 64 outputs of pass 1 clamp. The search spreads that bin over
+all N lines again and no search output comes near the clamp, so the flag stays clear. A
+target whose pass 18 clamps while its search passes do not cannot be built, because pass 18
+repeats the best pass output for output.
+
+The bench runs the descriptors in the order 0, 1, 2, 3, 4, 3, so each walking ship follows a
+target without a clamp and is followed by one, and the line follows both kinds. Twice the
+sink stops three beats before the end of a chip, after the drain's last read, so the next
+report is taken and then waits while the target after it starts its search (targets 1 and 3).
+After the second of these stops, the sink is held low for 30,000 cycles halfway through the
+chip of target 3, before the drain's last read of the output bank. Target 4 (descriptor 4)
+finishes pass 17 during the hold, and its pass 18 waits about 12,000 cycles for the bank.
+
+Its report is taken at the end of that pass, so its beat 0 must come 2,048 to 2,176 cycles
+after the last beat of target 3. The window is one pass, its tail of at most 96 cycles and
+32 cycles for the drain. Sooner would mean that pass 18 wrote a bank the drain still owned,
+and later that the hold ended before the search reached pass 18.
+
+The run then cuts descriptor 1 with rst_n in its fine passes, after its clamp in pass 6, and
+runs descriptor 2 as the first target after the release. The case has no bench run of its
+own. The store_clamp run (seed 9) runs it after the store_clamp case, from a fresh power-on,
+so the bench keeps its 12 runs.
