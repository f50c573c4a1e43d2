--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -385,7 +385,7 @@
   logic [63:0] det_word = '0;
   int          det_refused = 0;                  // cycles in a row with an offer and det_ready low
   int          det_short = 0;                    // of those, cycles with fewer than four queued
-  int          bist_high = 0;                    // cycles since bist_mode rose
+  int          bist_high = 0;                    // cycles since bist_mode rose or rst_n released
   int          bist_low = 100;                   // cycles since bist_mode fell
   int          since_release = 0;                // cycles since rst_n rose
 
@@ -427,8 +427,10 @@
         fail($sformatf("det_ready low for %0d cycles with %0d descriptors queued", det_short, queued()));
       if (bist_high > 4 && det_ready === 1'b1) fail("det_ready high while bist_mode is high");
     end
+    // bist_mode passes a synchronizer that rst_n clears, so a release with bist_mode high
+    // counts as its rise.
     if (bist_mode === 1'b1) begin
-      bist_high++;
+      bist_high = rst_n === 1'b1 ? bist_high + 1 : 0;
       bist_low = 0;
     end else begin
       bist_high = 0;
@@ -1879,6 +1881,135 @@
              tgt_accept_cycle[1] - bist_fall_cycle);
   endtask
 
+  // MEMORY TEST ACROSS RST_N
+  longint      bist_length = 0;                  // clk edges from bist_start to bist_done
+
+  // Called 1 ns after a clk edge. rst_n falls and rises at least 1 ns clear of any clk edge.
+  task automatic reset_between_edges(input bit drop_start);
+    real fall, rise;
+    do begin
+      fall = 1.0 + (clk_period - 2.0) * real'(random(RNG_TEST) % 1001) / 1000.0;
+      rise = fall + 160.0;
+      rise = rise - clk_period * $floor(rise / clk_period);
+    end while (rise < 1.0 || rise > clk_period - 1.0);
+    #(fall - 1.0);
+    fork
+      pulse_reset(160.0, 1'b1, 1'b0, -1);
+      if (drop_start) begin
+        #80.0;
+        bist_start = 1'b0;
+      end
+    join
+  endtask
+
+  // A test cut by rst_n delay cycles after bist_start. With hold set, bist_start and bist_mode
+  // stay high through the release and fall afterwards. The design may then take the release
+  // as a new rise of bist_start, so only the done and fail flags are judged. Without hold,
+  // bist_start falls while rst_n is low and nothing may run after the release.
+  task automatic bist_cut(input int delay, input bit hold, input string where);
+    logic [31:0] status;
+    longint start;
+    string what;
+    what = $sformatf("bist_reset: rst_n %0d cycles after bist_start (%s, bist_start ", delay, where);
+    if (hold) what = {what, "held)"};
+    else what = {what, "dropped in reset)"};
+    if (bist_mode !== 1'b1) begin
+      bist_mode = 1'b1;
+      clk_wait(4);
+    end
+    bist_start = 1'b1;
+    start = cycle;
+
+    if (delay >= 200) begin
+      clk_wait(60);
+      reg_read(REG_BIST, status);
+      if (status[18:16] !== 3'b100) fail($sformatf("%s: BIST_STATUS %h before the reset", what, status));
+    end
+    while (cycle < start + longint'(delay)) begin
+      if (bist_done !== 1'b0) begin
+        fail($sformatf("%s: bist_done is %b %0d cycles after bist_start", what, bist_done, cycle - start));
+        break;
+      end
+      clk_wait(1);
+    end
+    reset_between_edges(!hold);
+
+    // flags after the release
+    for (int i = 0; i < 64; i++) begin
+      clk_wait(1);
+      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
+        fail($sformatf("%s: bist_done %b bist_fail %b %0d cycles after the release", what, bist_done,
+                       bist_fail, i + 1));
+        break;
+      end
+    end
+    reg_read(REG_BIST, status);
+    if (hold ? status[17:0] !== 18'h0 : status !== 32'h0)
+      fail($sformatf("%s: BIST_STATUS %h after the reset", what, status));
+    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
+      fail($sformatf("%s: bist_done %b bist_fail %b after the reset", what, bist_done, bist_fail));
+    $display("%s: released at cycle %0d, BIST_STATUS %h", what, release_cycle, status);
+
+    if (hold) end_bist();
+  endtask
+
+  task automatic test_bist_reset();
+    int ends [9] = '{20, 12, 8, 6, 5, 4, 3, 2, 1};
+    longint start;
+    power_on(200.0);
+    load_case("workload");
+    configure(0);
+
+    // one whole test for its length
+    fork
+      run_bist(12'h0, "bist_reset: first test");
+      begin
+        wait (bist_start === 1'b1);
+        start = cycle;
+        do clk_wait(1); while (bist_done !== 1'b1);
+        bist_length = cycle - start;
+      end
+    join
+    end_bist();
+    configure(0);
+    $display("bist_reset: bist_done %0d cycles after bist_start", bist_length);
+    if (bist_length < 1000) begin
+      fail("bist_reset: the first test is too short to place the resets");
+      return;
+    end
+
+    // every cycle up to the first cycles of the march
+    for (int delay = 0; delay <= 24; delay++) begin
+      bist_cut(delay, delay % 2 == 0, "start");
+      if (delay % 4 == 1) bist_mode = 1'b0;
+      configure(0);
+    end
+
+    // deep in the march
+    for (int i = 0; i < 4; i++) begin
+      bist_cut(40 + int'(random(RNG_TEST) % 32'(bist_length - 80)), i % 2 == 0, "march");
+      configure(0);
+    end
+
+    // the last cycles before bist_done, the last cut with bist_start held
+    foreach (ends[i]) begin
+      bist_cut(int'(bist_length) - ends[i], i % 2 == 0, "end");
+      configure(0);
+    end
+
+    // targets after the last cut
+    det_queue.push_back(0);
+    det_queue.push_back(1 % desc_count);
+    wait_reports(2);
+    finish_idle();
+    if (tgt_total != 2) fail($sformatf("bist_reset: %0d targets taken, expected 2", tgt_total));
+
+    // a whole test to finish
+    run_bist(12'h0, "bist_reset: last test");
+    end_bist();
+    check_macro_clock_stopped("idle after the last memory test");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -1916,8 +2047,9 @@
       cycle_limit = 250000;
       test_config();
     end else if (test_name == "resets") begin
-      cycle_limit = 200000;
+      cycle_limit = 600000;
       test_resets();
+      test_bist_reset();
     end else if (test_name == "bist") begin
       cycle_limit = 150000;
       test_bist();
@@ -1927,6 +2059,9 @@
     end else if (test_name == "bist_midpass") begin
       cycle_limit = 150000;
       test_bist_midpass();
+    end else if (test_name == "bist_reset") begin
+      cycle_limit = 400000;
+      test_bist_reset();
     end else fail({"unknown test ", test_name});
 
     clk_wait(2);
