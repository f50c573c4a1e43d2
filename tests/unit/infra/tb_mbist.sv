// Unit bench: mtr_mbist with six mtr_mem_pair collars (twelve macros) and
// mtr_test_ctrl (synchronizers, mode decode, macro clock gate).
//  - a good run passes (kit model, or the fault model without a fault);
//  - with FAULT_MODEL, each injected fault (cell stuck-at, mask bit stuck at
//    enabled or disabled, transition, decoder, coupling, read bit) in a random
//    macro fails the run and sets exactly that macro's fail bit;
//  - A_MEN and A_BIST_MEN are low in the cycle before and after every change of
//    A_BIST_EN at every macro (monitor on clk, all runs including aborts);
//  - a start waits for engine_idle, dropping bist_mode aborts without done, a
//    start while bist_mode is low is ignored, rst_n and a new start clear
//    bist_done and bist_fail.
`timescale 1ns/1ps

module en_rule_mon (
  input logic clk,
  input logic bist_en,
  input logic men,
  input logic bist_men,
  output int  violations,
  output int  edges
);
  logic p_en = 1'b0, p_men = 1'b0, p_bmen = 1'b0;
  initial begin violations = 0; edges = 0; end
  always @(negedge clk) begin
    if (bist_en !== p_en) begin
      edges++;
      if (p_men !== 1'b0 || p_bmen !== 1'b0 || men !== 1'b0 || bist_men !== 1'b0) begin
        violations++;
        if (violations <= 3)
          $display("RULE %m at %0t: A_BIST_EN %b->%b with A_MEN %b->%b, A_BIST_MEN %b->%b",
                   $time, p_en, bist_en, p_men, men, p_bmen, bist_men);
      end
    end
    p_en = bist_en; p_men = men; p_bmen = bist_men;
  end
endmodule

module tb_mbist;
  logic clk = 1'b0;
  always #3.759 clk = ~clk;

  logic rst_n = 1'b1, bist_mode_pin = 1'b0, bist_start_pin = 1'b0, engine_idle = 1'b1;
  logic rst_n_core, mode_bist, start_sync, mem_clk, running, done, fail;
  logic [11:0] fail_bits;
  logic [3:0][1:0] chip_fail;
  logic [1:0][1:0] out_fail;

  logic       bc_clear, bc_hold, bc_en, bc_men, bc_we, bc_re, bc_inv, bc_checker;
  logic [7:0] bc_addr;
  logic [1:0] bc_mask;

  mtr_test_ctrl u_tc (
    .clk(clk), .reg_clk(clk), .rst_n(rst_n), .reg_rst_n(rst_n), .test_mode(1'b0),
    .scan_en(1'b0), .bist_mode(bist_mode_pin), .bist_start(bist_start_pin),
    .fetch_busy(1'b0), .search_busy(1'b0), .drain_busy(1'b0), .bist_running(running),
    .rst_n_core(rst_n_core), .reg_rst_n_core(), .bist_mode_sync(), .bist_start_sync(start_sync),
    .mode_bist(mode_bist), .cg_test_en(), .mem_clk(mem_clk)
  );

  mtr_mbist u_mbist (
    .clk(clk), .rst_n(rst_n_core), .bist_mode(mode_bist), .bist_start(start_sync),
    .engine_idle(engine_idle), .chip_fail(chip_fail), .out_fail(out_fail),
    .bist_running(running), .bist_done(done), .bist_fail(fail), .fail_bits(fail_bits),
    .bc_clear(bc_clear), .bc_hold(bc_hold), .bc_en(bc_en), .bc_men(bc_men), .bc_we(bc_we),
    .bc_re(bc_re), .bc_addr(bc_addr), .bc_inv(bc_inv), .bc_checker(bc_checker), .bc_mask(bc_mask)
  );

`define PAIR(NAME, OUTP, FAILV) \
  mtr_mem_pair #(.OUTPUT(OUTP)) NAME ( \
    .clk(clk), .mem_clk(mem_clk), .rst_n(rst_n_core), \
    .ram0_en(1'b0), .ram0_we(1'b0), .ram0_addr(8'h0), .ram0_wdata(48'h0), .ram0_wmask(48'h0), \
    .ram1_en(1'b0), .ram1_we(1'b0), .ram1_addr(8'h0), .ram1_wdata(48'h0), .ram1_wmask(48'h0), \
    .rd_sel(1'b0), .rd_half(1'b0), .rd_word(), .rd_sample(), \
    .bc_clear(bc_clear), .bc_hold(bc_hold), .bc_en(bc_en), .bc_men(bc_men), .bc_we(bc_we), \
    .bc_re(bc_re), .bc_addr(bc_addr), .bc_inv(bc_inv), .bc_checker(bc_checker), .bc_mask(bc_mask), \
    .bist_fail(FAILV));

  `PAIR(u_chip_pair0, 1'b0, chip_fail[0])
  `PAIR(u_chip_pair1, 1'b0, chip_fail[1])
  `PAIR(u_chip_pair2, 1'b0, chip_fail[2])
  `PAIR(u_chip_pair3, 1'b0, chip_fail[3])
  `PAIR(u_out_pair0, 1'b1, out_fail[0])
  `PAIR(u_out_pair1, 1'b1, out_fail[1])

  // Enable rule monitors, one per macro, in fail-bit order.
  int viol [12];
  int edges [12];
`define MON(I, P, R) \
  en_rule_mon u_mon``I (.clk(clk), .bist_en(P.R.bist_en), .men(P.R.men), .bist_men(P.R.bist_men), \
                        .violations(viol[I]), .edges(edges[I]));
  `MON(0, u_chip_pair0, u_ram0)  `MON(1, u_chip_pair1, u_ram0)
  `MON(2, u_chip_pair2, u_ram0)  `MON(3, u_chip_pair3, u_ram0)
  `MON(4, u_chip_pair0, u_ram1)  `MON(5, u_chip_pair1, u_ram1)
  `MON(6, u_chip_pair2, u_ram1)  `MON(7, u_chip_pair3, u_ram1)
  `MON(8, u_out_pair0, u_ram0)   `MON(9, u_out_pair0, u_ram1)
  `MON(10, u_out_pair1, u_ram0)  `MON(11, u_out_pair1, u_ram1)

  int cyc = 0;
  always @(posedge clk) cyc++;
  int errors = 0;

  task automatic fail_msg(string msg);
    errors++;
    $display("FAIL at cycle %0d: %s", cyc, msg);
  endtask

`ifdef FAULT_MODEL
`define SETF(P, R) begin P.R.u_macro.fault_kind = kind; P.R.u_macro.fault_addr = addr; \
  P.R.u_macro.fault_addr2 = addr2; P.R.u_macro.fault_bit = fbit; end
  task automatic inject(int idx, int kind, int addr, int addr2, int fbit);
    case (idx)
      0: `SETF(u_chip_pair0, u_ram0)   1: `SETF(u_chip_pair1, u_ram0)
      2: `SETF(u_chip_pair2, u_ram0)   3: `SETF(u_chip_pair3, u_ram0)
      4: `SETF(u_chip_pair0, u_ram1)   5: `SETF(u_chip_pair1, u_ram1)
      6: `SETF(u_chip_pair2, u_ram1)   7: `SETF(u_chip_pair3, u_ram1)
      8: `SETF(u_out_pair0, u_ram0)    9: `SETF(u_out_pair0, u_ram1)
      10: `SETF(u_out_pair1, u_ram0)   default: `SETF(u_out_pair1, u_ram1)
    endcase
  endtask
`endif

  task automatic pulse_start();
    #($urandom_range(0, 7000) * 1ps);        // asynchronous to clk
    bist_start_pin = 1'b1;
    repeat ($urandom_range(4, 12)) @(posedge clk);
    #($urandom_range(0, 7000) * 1ps);
    bist_start_pin = 1'b0;
  endtask

  // Element of the march that was running when the first fail bit rose.
  int fail_rise_elem = -1;
  logic any_fail_q = 1'b0;
  always @(posedge clk) begin
    if ((|fail_bits) && !any_fail_q && fail_rise_elem < 0) fail_rise_elem = int'(u_mbist.elem_q);
    any_fail_q <= |fail_bits;
  end

  int last_run_cycles = 0;

  // Start a run and wait for done; returns the cycles from the first clk edge
  // that saw bist_start_sync high to bist_done.
  task automatic run_to_done(output bit ok);
    int t0;
    ok = 1'b0;
    fail_rise_elem = -1;
    fork pulse_start(); join_none
    wait (start_sync === 1'b1);
    t0 = cyc;
    @(posedge clk);
    #1;
    if (done !== 1'b0 || fail !== 1'b0) fail_msg("done/fail not cleared by a new start");
    for (int i = 0; i < 20000; i++) begin
      @(posedge clk);
      if (done === 1'b1) begin ok = 1'b1; break; end
    end
    last_run_cycles = cyc - t0;
    if (!ok) fail_msg("no bist_done within 20000 cycles");
    @(posedge clk);
    if (running !== 1'b0) fail_msg("bist_running still high after done");
  endtask

  int good_cycles = 0;

  initial begin
    bit ok, good_only;
    int idx, kind, addr, addr2, fbit, n;
    int tot_edges;
    good_only = $test$plusargs("good_only");
    $timeformat(-9, 1, " ns", 12);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (5) @(posedge clk);
    if (done !== 1'b0 || fail !== 1'b0 || running !== 1'b0) fail_msg("outputs not clear after reset");
    bist_mode_pin = 1'b1;
    repeat (4) @(posedge clk);

    // T1 good run
    run_to_done(ok);
    good_cycles = last_run_cycles;
    if (fail !== 1'b0 || fail_bits !== 12'h0) fail_msg($sformatf("good run failed: bits %h", fail_bits));
    $display("tb_mbist: good run, %0d cycles from synchronized start to done", good_cycles);

`ifdef FAULT_MODEL
    // T2 faults
    if (!good_only) begin
      for (int rep = 0; rep < 2; rep++) begin
        for (kind = 1; kind <= 8; kind++) begin
          idx = $urandom_range(0, 11);
          addr = $urandom_range(0, 255);
          addr2 = (addr + $urandom_range(1, 255)) % 256;
          fbit = $urandom_range(0, 47);
          inject(idx, kind, addr, addr2, fbit);
          run_to_done(ok);
          if (fail !== 1'b1 || fail_bits !== (12'h1 << idx))
            fail_msg($sformatf("fault kind %0d in macro %0d (addr %0d/%0d bit %0d): fail %b bits %h",
                               kind, idx, addr, addr2, fbit, fail, fail_bits));
          else
            $display("tb_mbist: fault kind %0d in macro %2d bit %2d caught, first fail in element %0d",
                     kind, idx, fbit, fail_rise_elem);
          if (kind == 3 && fail_rise_elem != 6)
            fail_msg("mask bit stuck at enabled not caught by the write-mask element");
          inject(idx, 0, 0, 0, 0);
        end
      end
      // T6 rst_n clears done and fail
      inject(5, 1, 17, 0, 3);
      run_to_done(ok);
      inject(5, 0, 0, 0, 0);
      if (fail !== 1'b1) fail_msg("fault for the reset check not seen");
      #2 rst_n = 1'b0;
      #1;
      if (done !== 1'b0 || fail !== 1'b0 || fail_bits !== 12'h0) fail_msg("rst_n does not clear done/fail");
      repeat (3) @(posedge clk);
      #1 rst_n = 1'b1;
      repeat (5) @(posedge clk);
    end
`endif

    // T3 start while the engine is busy waits for idle
    engine_idle = 1'b0;
    fork pulse_start(); join_none
    repeat (300) @(posedge clk);
    if (running !== 1'b0) fail_msg("BIST ran while the engine was busy");
    if (done !== 1'b0) fail_msg("done not cleared by the waiting start");
    engine_idle = 1'b1;
    for (n = 0; n < 20000 && done !== 1'b1; n++) @(posedge clk);
    if (done !== 1'b1 || fail !== 1'b0) fail_msg("run after waiting for idle did not pass");

    // T4 abort by dropping bist_mode at random points, then a clean run
    for (int rep = 0; rep < 4; rep++) begin
      fork pulse_start(); join_none
      wait (running === 1'b1);
      repeat ($urandom_range(1, 8000)) @(posedge clk);
      #($urandom_range(0, 7000) * 1ps);
      bist_mode_pin = 1'b0;
      repeat (30) @(posedge clk);
      if (running !== 1'b0) fail_msg("abort: bist_running still high");
      if (done !== 1'b0) fail_msg("abort: bist_done set");
      if (fail !== 1'b0) fail_msg("abort: bist_fail set");
      bist_mode_pin = 1'b1;
      repeat (4) @(posedge clk);
    end
    run_to_done(ok);
    if (fail !== 1'b0) fail_msg("run after aborts failed");

    // T5 a start while bist_mode is low is ignored
    bist_mode_pin = 1'b0;
    pulse_start();
    repeat (4) @(posedge clk);
    bist_mode_pin = 1'b1;
    repeat (100) @(posedge clk);
    if (running !== 1'b0 || done !== 1'b1) fail_msg("start with bist_mode low was not ignored");

    tot_edges = 0;
    for (int i = 0; i < 12; i++) begin
      tot_edges += edges[i];
      if (viol[i] != 0) fail_msg($sformatf("macro %0d: %0d A_BIST_EN rule violations", i, viol[i]));
    end
    $display("tb_mbist: %0d A_BIST_EN edges watched on 12 macros", tot_edges);
    if (tot_edges < 12 * 8) fail_msg("too few A_BIST_EN edges seen");
    if (errors == 0) $display("tb_mbist: PASS (%0d cycles a run)", good_cycles);
    else $fatal(1, "tb_mbist: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "tb_mbist: FAIL (timeout)");
  end
endmodule
