// Unit bench: mtr_regs (register port handshake and register file) with the
// reset synchronizers of mtr_test_ctrl. Random clock periods and phases (with
// jitter, so the phase sweeps), random accesses with walking-one and random data,
// random resets of either or both domains at any point of a transfer. Register
// state is tracked as sets of possible values, which a reset during an access
// widens and a clean read narrows, so every read is checked.
// Also checked: ID, STATUS, BIST_STATUS, unlisted addresses, commit copies the
// whole staging set into live_cfg, reg_ack/reg_rdata protocol, held buses stable
// whenever the clk side takes them, and an upper bound on the access time.
`timescale 1ns/1ps
module tb_regs;
  import mtr_pkg::*;

  real clk_half, reg_half;
  logic clk = 1'b0, reg_clk = 1'b0;
  initial begin
    clk_half = 3.5 + ($urandom_range(0, 1000) / 1000.0);       // 7.0 to 9.0 ns
    // +slow_clk: clk far slower than reg_clk (30 to 50 ns), so the acknowledge
    // falls late and the handshake's waits on both sides matter.
    if ($test$plusargs("slow_clk")) clk_half = 15.0 + ($urandom_range(0, 10000) / 1000.0);
    reg_half = 9.0 + ($urandom_range(0, 2000) / 1000.0);       // 18 to 22 ns
    #($urandom_range(0, 20000) * 1ps);
    forever begin
      int j;
      j = $urandom_range(0, 200);
      #(clk_half + (j - 100) / 1000.0) clk = ~clk;
    end
  end
  initial begin
    #($urandom_range(0, 20000) * 1ps);
    forever begin
      int j;
      j = $urandom_range(0, 400);
      #(reg_half + (j - 200) / 1000.0) reg_clk = ~reg_clk;
    end
  end

  logic rst_n = 1'b1, reg_rst_n = 1'b1;   // dropped at 1 ns: a real edge for the asynchronous resets
  logic rst_n_core, reg_rst_n_core;
  logic reg_req = 1'b0, reg_we = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  config_t live_cfg;

  logic engine_idle = 1, queue_full = 0, search_busy = 0, drain_busy = 0;
  logic [7:0] reports_sent = 8'h00;
  logic [11:0] bist_fail_bits = 12'h000;
  logic bist_done = 0, bist_fail = 0, bist_running = 0;

  mtr_test_ctrl u_tc (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n), .test_mode(1'b0),
    .scan_en(1'b0), .bist_mode(1'b0), .bist_start(1'b0),
    .fetch_busy(1'b0), .search_busy(1'b0), .drain_busy(1'b0), .bist_running(1'b0),
    .rst_n_core(rst_n_core), .reg_rst_n_core(reg_rst_n_core), .bist_mode_sync(),
    .bist_start_sync(), .mode_bist(), .cg_test_en(), .mem_clk()
  );

  mtr_regs u_dut (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n_core), .reg_req(reg_req), .reg_we(reg_we),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .clk(clk), .rst_n(rst_n_core), .live_cfg(live_cfg),
    .engine_idle(engine_idle), .queue_full(queue_full), .search_busy(search_busy),
    .drain_busy(drain_busy), .reports_sent(reports_sent), .bist_fail_bits(bist_fail_bits),
    .bist_done(bist_done), .bist_fail(bist_fail), .bist_running(bist_running)
  );

  int errors = 0;
  task automatic fail_msg(string msg);
    errors++;
    if (errors <= 12) $display("FAIL at %0t: %s", $time, msg);
  endtask

  // ---------------------------------------------------------------- SHADOW
  typedef logic [31:0] cset_t [$];
  cset_t cand [16];                          // staging registers 2..10, count at 11
  int unsigned rst_count = 0;                // rst_n assertions so far
  int unsigned reg_rst_count = 0;            // reg_rst_n assertions so far

  function automatic logic [31:0] width_mask(int a);
    return (a >= 7 && a <= 10) ? 32'h0000FFFF : (a == 11 ? 32'h000000FF : 32'hFFFFFFFF);
  endfunction

  function automatic bit in_set(cset_t s, logic [31:0] v);
    foreach (s[i]) if (s[i] === v) return 1;
    return 0;
  endfunction

  function automatic void add(int a, logic [31:0] v);
    if (!in_set(cand[a], v)) cand[a].push_back(v);
  endfunction

  function automatic void reset_shadow();
    for (int a = 2; a <= 11; a++) begin cand[a].delete(); cand[a].push_back(32'h0); end
  endfunction

  // A reset of the clk domain clears the register file at once.
  always @(negedge rst_n) begin rst_count++; reset_shadow(); end
  always @(negedge reg_rst_n) reg_rst_count++;

  // ------------------------------------------------------------- PROTOCOL
  logic [31:0] rdata_at_ack;
  always @(posedge reg_clk) begin
    if (reg_ack === 1'b1 && $past(reg_ack) === 1'b1 && reg_rdata !== $past(reg_rdata))
      fail_msg("reg_rdata changed while reg_ack high");
  end
  // At once for every reset but the first (at power-up a random start value of a
  // synchronizer gives no edge, so the first clears at the first clock edge).
  always @(negedge reg_rst_n) begin
    #0.01;
    if (reg_rst_count > 1 && reg_ack !== 1'b0) fail_msg("reg_ack not low at once in reg_rst_n");
    #60;
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) fail_msg("reg_ack not low in reg_rst_n");
  end
  always @(negedge rst_n) begin
    #0.01;
    if (rst_count > 1 && live_cfg !== '0) fail_msg("live_cfg not cleared at once by rst_n");
    #60;
    if (rst_n === 1'b0 && live_cfg !== '0) fail_msg("live_cfg not cleared by rst_n");
  end

  // Held buses: loaded only when an access starts (the reg_clk side leaves idle).
  // (a reg_rst_n just after the loading edge may already have cleared the state)
  logic [38:0] bus_r1;
  int unsigned bus_rr = 0;
  bit bus_started = 0;
  always @(negedge reg_clk) begin
    if (bus_started && {u_dut.x_we, u_dut.x_addr, u_dut.x_wdata} !== bus_r1 &&
        u_dut.rstate_q != 1 && reg_rst_count == bus_rr && reg_rst_n === 1'b1)
      fail_msg("held buses changed outside the start of an access");
    bus_r1 = {u_dut.x_we, u_dut.x_addr, u_dut.x_wdata};
    bus_rr = reg_rst_count;
    bus_started = reg_rst_count > 0;
  end

  // Held buses: stable for at least one clk cycle prior the clk side takes them.
  logic [38:0] bus_q1;
  always @(posedge clk) begin
    if (rst_n_core && u_dut.do_access && {u_dut.x_we, u_dut.x_addr, u_dut.x_wdata} !== bus_q1)
      fail_msg($sformatf("held buses changed just before the clk side took them: %h -> %h, rstate %0d",
                         bus_q1, {u_dut.x_we, u_dut.x_addr, u_dut.x_wdata}, u_dut.rstate_q));
    bus_q1 <= {u_dut.x_we, u_dut.x_addr, u_dut.x_wdata};
  end

  // ---------------------------------------------------------------- HOST
  int max_lat = 0, min_lat = 0;
  bit resets_on = 0;

  // One access; repeats it after a reg_rst_n. Returns the read data and whether
  // a reset of either domain overlapped it.
  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit disturbed);
    int unsigned r0 = rst_count, g0 = reg_rst_count;
    int lat;
    bit done_ok = 0;
    disturbed = 0;
    while (!done_ok) begin
      // host raises reg_req only after reg_ack has fallen; address and data
      // take random values while idle
      while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
        @(posedge reg_clk); #1;
        reg_we = $urandom_range(0, 1); reg_addr = 6'($urandom); reg_wdata = $urandom;
      end
      reg_we = we; reg_addr = addr; reg_wdata = wdata; reg_req = 1'b1;
      lat = 0;
      forever begin
        @(posedge reg_clk); #0.5;
        lat++;
        if (reg_rst_n !== 1'b1) break;       // host repeats after release
        if (reg_ack === 1'b1) begin done_ok = 1; break; end
        if (lat > 60 && rst_n === 1'b1 && rst_count == r0) begin
          fail_msg($sformatf("no reg_ack after %0d reg_clk cycles (addr %h)", lat, addr));
          done_ok = 1; break;
        end
        if (lat > 400) begin fail_msg("access hung"); done_ok = 1; break; end
      end
      if (done_ok) begin
        rdata = reg_rdata;
        if (!resets_on && lat > max_lat) max_lat = lat;
        if (!resets_on && (min_lat == 0 || lat < min_lat)) min_lat = lat;
      end
      repeat ($urandom_range(0, 3)) @(posedge reg_clk);
      #1 reg_req = 1'b0;
      reg_we = $urandom_range(0, 1); reg_addr = 6'($urandom); reg_wdata = $urandom;
      if (reg_rst_count != g0 || rst_count != r0) disturbed = 1;
      if (!done_ok) begin
        // the aborted access may have been carried out once
        if (we && addr >= 2 && addr <= 10) add(addr, wdata & width_mask(addr));
        if (we && addr == 11) begin
          cset_t s = cand[11];
          foreach (s[i]) add(11, (s[i] + 1) & 32'hFF);
        end
        wait (reg_rst_n === 1'b1);
        repeat ($urandom_range(0, 4)) @(posedge reg_clk);
      end
    end
    if (reg_rst_count != g0 || rst_count != r0) disturbed = 1;
  endtask

  // Status inputs change only between accesses.
  task automatic random_status();
    engine_idle = $urandom_range(0, 1); queue_full = $urandom_range(0, 1);
    search_busy = $urandom_range(0, 1); drain_busy = $urandom_range(0, 1);
    reports_sent = 8'($urandom); bist_fail_bits = 12'($urandom);
    bist_done = $urandom_range(0, 1); bist_fail = $urandom_range(0, 1);
    bist_running = $urandom_range(0, 1);
  endtask

  function automatic logic [31:0] pattern();
    int k = $urandom_range(0, 31);
    case ($urandom_range(0, 3))
      0: return 32'h1 << k;                  // walking one
      1: return ~(32'h1 << k);               // walking zero
      default: return $urandom;
    endcase
  endfunction

  int n_reads = 0, n_writes = 0, n_commits = 0, n_disturbed = 0, n_live = 0;

  task automatic one_access(int resets_on);
    logic [5:0] a;
    logic [31:0] w, r, m, v;
    bit we, hit;
    cset_t prior;
    case ($urandom_range(0, 9))
      0: a = 6'd11;                                      // COMMIT
      1: a = 6'($urandom_range(12, 13));                 // STATUS, BIST_STATUS
      2: a = ($urandom_range(0, 3) == 0) ? 6'd1 : 6'($urandom_range(14, 63)); // unlisted
      3: a = 6'd0;                                       // ID
      default: a = 6'($urandom_range(2, 10));            // staging
    endcase
    we = $urandom_range(0, 1);
    w = pattern();
    if (a >= 2 && a <= 11) prior = cand[a];
    access(we, a, w, r, hit);
    if (hit) n_disturbed++;
    if (we) begin
      n_writes++;
      if (a >= 2 && a <= 10) begin
        m = width_mask(a);
        if (!hit) begin cand[a].delete(); cand[a].push_back(w & m); end
        else add(a, w & m);
      end else if (a == 11) begin
        cset_t s = cand[11];
        n_commits++;
        if (!hit) cand[11].delete();
        foreach (s[i]) add(11, (s[i] + 1) & 32'hFF);
        if (hit) add(11, 32'h1);
        if (!hit) begin
          // the live set is the staging set of this commit
          #0.1;
          n_live++;
          if (!in_set(cand[2], live_cfg.scene_base)) fail_msg("live scene_base");
          if (!in_set(cand[3], live_cfg.scene_stride)) fail_msg("live scene_stride");
          if (!in_set(cand[4], {live_cfg.scene_lines, live_cfg.scene_bins})) fail_msg("live scene size");
          if (!in_set(cand[5], live_cfg.rate_centre)) fail_msg("live rate_centre");
          if (!in_set(cand[6], live_cfg.rate_step)) fail_msg("live rate_step");
          if (!in_set(cand[7], {16'h0, live_cfg.walk_gain})) fail_msg("live walk_gain");
          if (!in_set(cand[8], {16'h0, live_cfg.walk_dc_scale})) fail_msg("live walk_dc_scale");
          if (!in_set(cand[9], {16'h0, live_cfg.vel_scale})) fail_msg("live vel_scale");
          if (!in_set(cand[10], {16'h0, live_cfg.offset_scale})) fail_msg("live offset_scale");
          if (!in_set(cand[11], {24'h0, live_cfg.commit_count})) fail_msg("live commit_count");
        end
      end
      if (r !== 32'h0 && !hit) fail_msg($sformatf("write returned read data %h", r));
    end else begin
      n_reads++;
      if (a >= 2 && a <= 11) begin
        if (!hit) begin
          if (!in_set(cand[a], r))
            fail_msg($sformatf("read %h = %h, expected one of %p", a, r, cand[a]));
          cand[a].delete(); cand[a].push_back(r);
        end else if (!in_set(cand[a], r) && !in_set(prior, r)) begin
          fail_msg($sformatf("read %h = %h across a reset, expected one of %p or %p",
                             a, r, cand[a], prior));
        end
      end else begin                       // constant during the access, even across resets
        case (a)
          6'd0: v = 32'h4D545201;
          6'd12: v = {16'h0, reports_sent, 4'h0, drain_busy, search_busy, queue_full, engine_idle};
          6'd13: v = {13'h0, bist_running, bist_fail, bist_done, 4'h0, bist_fail_bits};
          default: v = 32'h0;
        endcase
        if (r !== v) fail_msg($sformatf("read %h = %h, want %h", a, r, v));
      end
    end
    if ($urandom_range(0, 7) == 0) random_status();
  endtask

  // ---------------------------------------------------------------- RESETS
  initial begin
    forever begin
      #($urandom_range(300, 3000) * 1ns);
      if (resets_on) begin
        int which, len, skew;
        which = $urandom_range(0, 2);
        len = $urandom_range(200, 400);
        skew = $urandom_range(0, 100);
        if (which == 0) begin rst_n = 0; #(len * 1ns); rst_n = 1; end
        else if (which == 1) begin reg_rst_n = 0; #(len * 1ns); reg_rst_n = 1; end
        else begin
          rst_n = 0; #(skew * 1ns); reg_rst_n = 0;
          #(len * 1ns); rst_n = 1; #(skew * 1ns); reg_rst_n = 1;
        end
      end
    end
  end

  initial begin
    logic [31:0] r;
    bit hit;
    $timeformat(-9, 1, " ns", 12);
    reset_shadow();
    #1ns rst_n = 0; reg_rst_n = 0;
    #500ns;
    rst_n = 1; reg_rst_n = 1;
    #200ns;
    $display("tb_regs: clk period %.3f ns, reg_clk period %.3f ns", 2 * clk_half, 2 * reg_half);
    // Reset values and the ID
    access(0, 6'd0, 0, r, hit);
    if (r !== 32'h4D545201) fail_msg($sformatf("ID %h", r));
    access(0, 6'd12, 0, r, hit);
    if (r !== 32'h1) fail_msg($sformatf("STATUS after reset %h", r));
    // Walking ones through every staging register, no resets
    for (int a = 2; a <= 10; a++)
      for (int k = 0; k < 32; k++) begin
        access(1, 6'(a), 32'h1 << k, r, hit);
        access(0, 6'(a), 0, r, hit);
        if (r !== ((32'h1 << k) & width_mask(a))) fail_msg($sformatf("walking one %0d at %h: %h", k, a, r));
        cand[a].delete(); cand[a].push_back(r);
      end
    // Random accesses, no resets
    repeat (1500) one_access(0);
    // Random accesses with random resets
    resets_on = 1;
    repeat (4000) one_access(1);
    resets_on = 0;
    #2us;
    repeat (200) one_access(0);
    $display("tb_regs: %0d reads, %0d writes, %0d commits (%0d live checks), %0d accesses hit by %0d rst_n and %0d reg_rst_n, access without resets %0d to %0d reg_clk cycles from reg_req to reg_ack",
             n_reads, n_writes, n_commits, n_live, n_disturbed, rst_count, reg_rst_count, min_lat, max_lat);
    if (max_lat > 10 && !$test$plusargs("slow_clk")) fail_msg("access slower than 10 reg_clk cycles");
    if (errors == 0 && n_disturbed > 50) $display("tb_regs: PASS");
    else $fatal(1, "tb_regs: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "tb_regs: FAIL (timeout)");
  end
endmodule
