--- a/tb/mtr_tb.sv	2026-12-24 16:20:01.846056390 +0000
+++ b/tb/mtr_tb.sv	2026-12-24 16:20:01.848054458 +0000
@@ -1389,6 +1389,235 @@
       if (i < 3 || i > 253) reg_expect(REG_COMMIT, {24'h0, 8'(commit_ack_count)}, "commit count");
     end
     check_all_registers("after 257 commits");
+
+    // back-to-back accesses to the gated register file
+    test_gated_file();
+  endtask
+
+  // GATED REGISTER FILE
+  // From release 2.3 the staging registers, the live set and the commit count are clocked
+  // only in the clk cycle that carries out a register access. The steps below run accesses
+  // back to back, so a write that is lost, lands one access late or reaches another register
+  // shows up in the next read.
+  realtime     tight_free = -1.0;                // when the last back-to-back access ended
+
+  function automatic string reg_name(input logic [5:0] addr);
+    case (addr)
+      6'h00: return "ID";
+      6'h02: return "SCENE_BASE";
+      6'h03: return "SCENE_STRIDE";
+      6'h04: return "SCENE_SIZE";
+      6'h05: return "RATE_CENTRE";
+      6'h06: return "RATE_STEP";
+      6'h07: return "WALK_GAIN";
+      6'h08: return "WALK_DC_SCALE";
+      6'h09: return "VEL_SCALE";
+      6'h0A: return "OFFSET_SCALE";
+      6'h0B: return "COMMIT";
+      6'h0C: return "STATUS";
+      6'h0D: return "BIST_STATUS";
+      default: return $sformatf("unused address %h", addr);
+    endcase
+  endfunction
+
+  // The request rises 1 ns after the reg_clk edge at which reg_ack is first seen low, and
+  // falls 1 ns after the edge at which it is seen high, the closest spacing the port allows.
+  task automatic tight_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
+                              output logic [31:0] rdata);
+    int waited;
+    while (reg_busy) reg_edge();
+    if ($realtime != tight_free) reg_edge();
+    reg_busy = 1'b1;
+    reg_we = write;
+    reg_addr = addr;
+    reg_wdata = data;
+    reg_req = 1'b1;
+    reg_req_time = $realtime;
+    reg_ack_seen = 1'b0;
+    reg_outstanding = 1'b1;
+    if (write && addr == REG_COMMIT && commit_req_count + 1 < MAX_COMMITS) begin
+      commit_req_count++;
+      commit_set[commit_req_count] = staging_set();
+    end
+    rdata = 'x;
+
+    waited = 0;
+    do begin
+      reg_edge();
+      waited++;
+    end while (reg_ack !== 1'b1 && waited < 400);
+    if (reg_ack === 1'b1) begin
+      rdata = reg_rdata;
+      reg_ack_seen = 1'b1;
+      last_progress = cycle;
+      if (write && addr >= 6'h02 && addr <= 6'h0A) stage[4'(addr - 6'h02)] = data & field_mask(addr);
+      if (write && addr == REG_COMMIT) commit_ack_count++;
+    end else fail($sformatf("back-to-back access to %s: no reg_ack", reg_name(addr)));
+
+    reg_req = 1'b0;
+    if (reg_noise) begin
+      reg_we = 1'(random(RNG_REG));
+      reg_addr = 6'(random(RNG_REG));
+      reg_wdata = random(RNG_REG);
+    end
+    waited = 0;
+    do begin
+      reg_edge();
+      waited++;
+    end while (reg_ack === 1'b1 && waited < 400);
+    if (reg_ack === 1'b1) fail($sformatf("back-to-back access to %s: reg_ack stayed high after reg_req fell", reg_name(addr)));
+    reg_outstanding = 1'b0;
+    reg_busy = 1'b0;
+    tight_free = $realtime;
+  endtask
+
+  task automatic tight_write(input logic [5:0] addr, input logic [31:0] data);
+    logic [31:0] rdata;
+    tight_access(1'b1, addr, data, rdata);
+  endtask
+
+  task automatic tight_expect(input logic [5:0] addr, input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    tight_access(1'b0, addr, 32'h0, value);
+    if (value !== expected)
+      fail($sformatf("%s: %s reads %h, expected %h", what, reg_name(addr), value, expected));
+  endtask
+
+  // every staging register in the given order, then the commit count and the ID
+  task automatic tight_check_file(input bit descending, input string what);
+    for (int i = 0; i < 9; i++) begin
+      logic [5:0] addr;
+      addr = REG_STAGE + 6'(descending ? 8 - i : i);
+      tight_expect(addr, stage[4'(addr - REG_STAGE)], what);
+    end
+    tight_expect(REG_COMMIT, {24'h0, 8'(commit_ack_count)}, what);
+    tight_expect(REG_ID, ID_VALUE, what);
+  endtask
+
+  // Patterns of one round. Every round changes every register from the round before, and
+  // the walking-one and mixed rounds give each register of the round its own value.
+  function automatic logic [31:0] gate_pattern(input int round, input int index);
+    int width;
+    width = index < 5 ? 32 : 16;
+    case (round)
+      0, 1, 2, 3: return 32'd1 << ((7 * round + 3 * index) % width);
+      4: return 32'hFFFF_FFFF;
+      5: return index % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
+      6: return index % 2 == 0 ? 32'hAAAA_AAAA : 32'h5555_5555;
+      7, 8: return ~(32'd1 << ((5 * round + 3 * index) % width));
+      default: return {4'(index), 4'(~index), 8'h96, 4'(round), 4'(index), 8'h3C ^ 8'(index)};
+    endcase
+  endfunction
+
+  task automatic test_gated_file();
+    logic [5:0] unused [16] = '{6'h00, 6'h01, 6'h0C, 6'h0D, 6'h0E, 6'h0F, 6'h10, 6'h12,
+                                6'h1B, 6'h20, 6'h22, 6'h2B, 6'h2F, 6'h32, 6'h3B, 6'h3F};
+    int count;
+    logic [31:0] value;
+
+    // patterns, written and read back to back
+    for (int round = 0; round < 10; round++) begin
+      string what;
+      what = $sformatf("back-to-back round %0d", round);
+      if (round % 2 == 0) begin
+        for (int r = 0; r < 9; r++) begin
+          value = gate_pattern(round, r);
+          tight_write(REG_STAGE + 6'(r), value);
+          tight_expect(REG_STAGE + 6'(r), value & field_mask(REG_STAGE + 6'(r)), what);
+        end
+      end else begin
+        for (int r = 8; r >= 0; r--) tight_write(REG_STAGE + 6'(r), gate_pattern(round, r));
+        for (int r = 0; r < 9; r++)
+          tight_expect(REG_STAGE + 6'(r), gate_pattern(round, r) & field_mask(REG_STAGE + 6'(r)), what);
+      end
+
+      // reads change nothing
+      tight_check_file(round % 2 == 0, {what, ", read again"});
+      tight_check_file(round % 2 != 0, {what, ", read a third time"});
+    end
+
+    // read-only and unused addresses between staging writes
+    foreach (unused[i]) begin
+      logic [5:0] addr;
+      string what;
+      addr = REG_STAGE + 6'(i % 9);
+      value = gate_pattern(9, i % 9) ^ (32'(i + 1) * 32'h0000_1111);
+      what = $sformatf("write to %s after %s", reg_name(unused[i]), reg_name(addr));
+      tight_write(addr, value);
+      tight_write(unused[i], ~value);
+      tight_expect(addr, value & field_mask(addr), what);
+      tight_expect(unused[i], shadow(unused[i]), what);
+      tight_expect(REG_COMMIT, {24'h0, 8'(commit_ack_count)}, what);
+    end
+    tight_check_file(1'b0, "after the writes to read-only and unused addresses");
+    for (int i = 0; i < 16; i++) tight_write(unused[15 - i], 32'hFFFF_FFFF);
+    tight_check_file(1'b1, "after a run of writes to read-only and unused addresses");
+
+    // a commit right after the last staging write, and commits back to back
+    for (int r = 0; r < 9; r++) tight_write(REG_STAGE + 6'(r), gate_pattern(r % 2 == 0 ? 5 : 4, r));
+    count = commit_ack_count;
+    tight_write(REG_COMMIT, 32'h0);
+    tight_expect(REG_COMMIT, {24'h0, 8'(count + 1)}, "commit after a staging write");
+    tight_check_file(1'b0, "after a commit");
+    for (int i = 0; i < 3; i++) tight_write(REG_COMMIT, 32'(i));
+    tight_expect(REG_COMMIT, {24'h0, 8'(count + 4)}, "three commits back to back");
+    for (int i = 0; i < 3; i++) begin
+      tight_write(REG_COMMIT, 32'hFFFF_FFFF);
+      tight_expect(REG_COMMIT, {24'h0, 8'(count + 5 + i)}, "commit then read");
+    end
+
+    // a staging write right after a commit is kept but not counted
+    tight_write(REG_COMMIT, 32'h0);
+    tight_write(REG_WALK_GAIN, 32'h0000_8421);
+    tight_expect(REG_WALK_GAIN, 32'h0000_8421, "staging write right after a commit");
+    tight_expect(REG_COMMIT, {24'h0, 8'(count + 8)}, "staging write right after a commit");
+    tight_write(REG_COMMIT, 32'h0);
+    tight_write(REG_STAGE, 32'h1234_5678);
+    tight_write(REG_COMMIT, 32'h0);
+    tight_check_file(1'b1, "staging writes between commits");
+    if (commit_ack_count != count + 10)
+      fail($sformatf("commit count of the bench at %0d, expected %0d", commit_ack_count, count + 10));
+
+    // a long idle stretch, with the port's buses moving while reg_req is low
+    for (int step = 0; step < 8; step++) begin
+      clk_wait(500);
+      reg_edge();
+      reg_we = 1'(random(RNG_REG));
+      reg_addr = 6'(random(RNG_REG));
+      reg_wdata = random(RNG_REG);
+    end
+    tight_check_file(1'b0, "after 4,000 idle cycles");
+
+    // The watchdog limit is raised for the two targets below, which take about 95,000 cycles.
+    $display("regs: back-to-back steps done at cycle %0d", cycle);
+    cycle_limit = cycle + 150000;
+
+    // The live set is seen through the targets. Set 1 is committed right after its last
+    // write, and set 0 is written from the next access on. Target 0 enters fetch before the
+    // next commit, so it must report set 1 and target 1 set 0.
+    load_case("config");
+    if (set_count < 2) begin
+      fail("regs: the config case needs two configuration sets");
+      return;
+    end
+    for (int r = 0; r < 9; r++) tight_write(REG_STAGE + 6'(r), set_value[1][r]);
+    tight_write(REG_COMMIT, 32'h0);
+    count = commit_ack_count;
+    for (int r = 8; r >= 0; r--) tight_write(REG_STAGE + 6'(r), set_value[0][r]);
+    tight_check_file(1'b0, "set 0 staged after committing set 1");
+    det_queue.push_back(0);
+    wait (ar_started || ar_target > 0);
+    tight_write(REG_COMMIT, 32'h0);
+    tight_expect(REG_COMMIT, {24'h0, 8'(count + 1)}, "commit of set 0");
+    det_queue.push_back(1);
+    wait_reports(2);
+    for (int t = 0; t < 2; t++)
+      $display("regs: target %0d used commit window %0d..%0d", t, tgt_low[t], tgt_high[t]);
+    if (tgt_low[0] != count || tgt_high[0] != count || tgt_low[1] != count + 1 || tgt_high[1] != count + 1)
+      fail($sformatf("regs: commit windows %0d..%0d and %0d..%0d, expected %0d and %0d", tgt_low[0],
+                     tgt_high[0], tgt_low[1], tgt_high[1], count, count + 1));
+    finish_idle();
+    tight_check_file(1'b1, "after the targets");
   endtask
 
   // RESET RUN
