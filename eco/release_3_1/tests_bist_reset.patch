--- a/tb/mtr_sram_model.sv
+++ b/tb/mtr_sram_model.sv
@@ -5,6 +5,7 @@
 package mtr_sram_clock;
   longint  edges = 0;
   realtime last_edge = 0.0;
+  bit      armed = 1'b0;                 // set by the testbench when rst_n first falls
 endpackage
 
 module RM_IHPSG13_1P_256x48_c2_bm_bist (
@@ -125,43 +126,43 @@
   // A_BIST_EN GUARD
   // The datasheet forbids any access one cycle before and one cycle after a change of
   // A_BIST_EN. We take that strictly: no access at the last edge with the old level, the
-  // first edge with the new level, or the edge after it. The first edges may still carry a
-  // random start state, so the guard is armed from the third edge on.
+  // first edge with the new level, or the edge after it. The state before the first reset
+  // is random, so only edges after rst_n first fell are judged. The edge before such an edge
+  // still counts as its previous edge, even when it came before the reset.
   logic bist_before = 1'bx;
   logic access_before = 1'b0;
   bit   changed_before = 1'b0;
-  int   edges_seen = 0;
+  bit   edge_before = 1'b0;
 
   always @(posedge A_CLK) begin
     logic access;
     bit changed;
     access = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
-    changed = (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (bist_before === 1'b0 || bist_before === 1'b1)
-              && A_BIST_EN !== bist_before;
-    if (edges_seen < 3) edges_seen++;
-    else begin
-      if (changed && access_before)
-        $error("%m: access in the cycle before A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
-      if (changed && access)
-        $error("%m: access in the cycle in which A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
-      if (changed_before && access)
-        $error("%m: access in the cycle after A_BIST_EN went to %b", bist_before);
-    end
+    changed = mtr_sram_clock::armed && edge_before && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1)
+              && (bist_before === 1'b0 || bist_before === 1'b1) && A_BIST_EN !== bist_before;
+    if (changed && access_before)
+      $error("%m: access in the cycle before A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
+    if (changed && access)
+      $error("%m: access in the cycle in which A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
+    if (changed_before && access)
+      $error("%m: access in the cycle after A_BIST_EN went to %b", bist_before);
     bist_before = A_BIST_EN;
     access_before = access;
     changed_before = changed;
+    edge_before = 1'b1;
   end
 
   // FILL OWNERSHIP
   // Fetch owns a chip bank while it fills it, and it only writes whole words. The beats come
   // bin by bin, so each macro of the bank is written from address 0 up to address 255. Any
   // other functional access between those two writes comes from an owner that the bank does
-  // not have. A fill cut by rst_n restarts at address 0, and the memory test ends it.
+  // not have. A fill cut by rst_n restarts at address 0, and the memory test ends it. Nothing
+  // is tracked before rst_n first falls.
   bit   filling = 1'b0;
 
   always @(posedge A_CLK) begin : fill_owner
     bit whole;
-    if (A_BIST_EN !== 1'b0) filling = 1'b0;
+    if (A_BIST_EN !== 1'b0 || !mtr_sram_clock::armed) filling = 1'b0;
     else if (A_MEN !== 1'b0) begin
       whole = A_MEN === 1'b1 && A_WEN === 1'b1 && A_BM === {48{1'b1}};
       if (filling && !whole)
--- a/tb/mtr_tb.sv
+++ b/tb/mtr_tb.sv
@@ -199,6 +199,25 @@
     end
   end
 
+  // FIRST RESET
+  // The design holds a random state until a reset acts on it. The port monitors, the macro
+  // model and the design's own assertions judge nothing before the first fall of each reset.
+  bit          reset_seen = 1'b0;
+  bit          reg_reset_seen = 1'b0;
+
+  initial begin
+    $assertoff;
+    @(negedge rst_n);
+    reset_seen = 1'b1;
+    mtr_sram_clock::armed = 1'b1;
+    $asserton;
+  end
+
+  initial begin
+    @(negedge reg_rst_n);
+    reg_reset_seen = 1'b1;
+  end
+
   // CASE DATA
   string       case_name = "";
   logic [31:0] setup_mem [SETUP_WORDS];
@@ -385,7 +404,7 @@
   logic [63:0] det_word = '0;
   int          det_refused = 0;                  // cycles in a row with an offer and det_ready low
   int          det_short = 0;                    // of those, cycles with fewer than four queued
-  int          bist_high = 0;                    // cycles since bist_mode rose
+  int          bist_high = 0;                    // cycles since bist_mode rose or rst_n released
   int          bist_low = 100;                   // cycles since bist_mode fell
   int          since_release = 0;                // cycles since rst_n rose
 
@@ -406,7 +425,7 @@
         det_offer = 1'b1;
         det_word = desc_value[det_queue[0]];
       end
-    end else begin
+    end else if (reset_seen) begin
       since_release++;
       if (det_ready !== 1'b0 && det_ready !== 1'b1) fail("det_ready is unknown");
       if (det_offer && det_ready === 1'b1) begin
@@ -427,8 +446,10 @@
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
@@ -529,7 +550,7 @@
   endtask
 
   always @(posedge clk) begin
-    if (rst_n === 1'b1) begin
+    if (rst_n === 1'b1 && reset_seen) begin
       if (m_axi_arvalid !== 1'b0 && m_axi_arvalid !== 1'b1) fail("m_axi_arvalid is unknown");
       if (ar_wait && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== ar_addr_q || m_axi_arlen !== ar_len_q))
         fail("read address changed or withdrawn before m_axi_arready");
@@ -541,7 +562,7 @@
       ar_addr_q = m_axi_araddr;
       ar_len_q = m_axi_arlen;
     end else ar_wait = 1'b0;
-    m_axi_arready <= rst_n === 1'b1 && !chance(RNG_AR, ar_stall);
+    m_axi_arready <= reset_seen && rst_n === 1'b1 && !chance(RNG_AR, ar_stall);
   end
 
   // AXI READ DATA
@@ -578,7 +599,7 @@
   endtask
 
   always @(posedge clk) begin
-    if (rst_n !== 1'b1) r_valid = 1'b0;
+    if (rst_n !== 1'b1 || !reset_seen) r_valid = 1'b0;
     else begin
       int slot;
       if (m_axi_rready !== 1'b0 && m_axi_rready !== 1'b1) fail("m_axi_rready is unknown");
@@ -761,7 +782,7 @@
   endfunction
 
   always @(posedge clk) begin
-    if (rst_n === 1'b1) begin
+    if (rst_n === 1'b1 && reset_seen) begin
       if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
       if (t_wait && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== t_data_q || m_axis_tlast !== t_last_q))
         fail("stream beat changed or withdrawn before m_axis_tready");
@@ -807,7 +828,7 @@
   bit          reg_exempt = 1'b0;                // reg_ack may fall early around an rst_n pulse
 
   always @(posedge reg_clk) begin
-    if (reg_rst_n === 1'b1 && reg_reset_edges == 0 && cycle > 0) begin
+    if (reg_rst_n === 1'b1 && reg_reset_edges == 0 && reg_reset_seen) begin
       if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
       if (reg_ack === 1'b1 && !reg_outstanding) fail("reg_ack high with no access in progress");
     end
@@ -1723,13 +1744,19 @@
              kind == 0 ? rdata : (kind == 1 ? data : after));
   endtask
 
+  // Pass 17 of store_clamp descriptor 3 is the only search pass of the case whose peak reaches
+  // 2048. Its running peak stays there from about 33,980 cycles after the chip is read to the
+  // end of the pass at 35,000, and the cut is placed in the middle of that stretch.
+  localparam int PEAK_CUT = 34500;
+
   task automatic test_resets();
     int rst_delays [15] = '{0, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 17, 22, 26};
     int reg_delays [9] = '{0, 2, 4, 6, 8, 10, 12, 15, 20};
     int both_delays [4] = '{1, 6, 10, 16};
     logic [31:0] value;
+    int ship, held;
 
-    // both resets at the minimum length from the start state
+    // both resets at the minimum length
     power_on(160.0);
     load_case("workload");
     configure(0);
@@ -1792,10 +1819,50 @@
     // the last target runs to the end
     wait_reports(1);
     finish_idle();
+
+    // rst_n alone while the running peak of a pass is at 2048 or more, a descriptor held across
+    // the release. The held target must still report output exponent 2, so the peak has to be
+    // cleared by the reset and not only at the end of a pass.
+    load_case("store_clamp");
+    configure(0);
+    ship = tgt_total;
+    det_queue.push_back(3);
+    wait (fill_total > ship);
+    clk_wait(PEAK_CUT);
+    if (out_target != ship) fail("resets: the ship reported before its pass 17 was cut");
+    $display("resets: rst_n %0d cycles after the ship's chip was read", cycle - fill_cycle[ship]);
+    held = reset_reports;
+    pulse_reset(160.0, 1'b1, 1'b0, 3);
+    wait_reports(1);
+    finish_idle();
+    if (reset_reports != held + 1)
+      fail("resets: the target held across the pass 17 cut did not run on the reset live set");
+
     if (reset_reports == 0) fail("resets: no target of the reset live set reported");
     $display("resets: %0d reports checked against the reset live set", reset_reports);
   endtask
 
+  // POWER-UP
+  // The run starts from the simulator's random state with both resets high and both clocks
+  // running. Collars and a macro clock gate that start inside a memory test access must still
+  // keep the A_BIST_EN rule when the resets first fall.
+  task automatic test_power_up();
+    longint edges;
+    repeat (6) @(posedge reg_clk);
+    clk_wait(1);
+    edges = mtr_sram_clock::edges;
+    pulse_reset(160.0, 1'b1, 1'b1, -1);
+    clk_wait(4);
+    $display("power_up: %0d macro clock edges before the resets", edges);
+
+    // one target from the reset state
+    load_case("workload");
+    configure(0);
+    det_queue.push_back(0);
+    wait_reports(1);
+    finish_idle();
+  endtask
+
   // BIST RUNS
   task automatic test_bist();
     logic [31:0] status;
@@ -1879,6 +1946,135 @@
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
@@ -1916,8 +2112,10 @@
       cycle_limit = 250000;
       test_config();
     end else if (test_name == "resets") begin
-      cycle_limit = 200000;
+      cycle_limit = 600000;
+      test_power_up();
       test_resets();
+      test_bist_reset();
     end else if (test_name == "bist") begin
       cycle_limit = 150000;
       test_bist();
@@ -1927,6 +2125,12 @@
     end else if (test_name == "bist_midpass") begin
       cycle_limit = 150000;
       test_bist_midpass();
+    end else if (test_name == "bist_reset") begin
+      cycle_limit = 400000;
+      test_bist_reset();
+    end else if (test_name == "power_up") begin
+      cycle_limit = 100000;
+      test_power_up();
     end else fail({"unknown test ", test_name});
 
     clk_wait(2);
