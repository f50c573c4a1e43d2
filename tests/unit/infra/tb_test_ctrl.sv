// Unit bench: mtr_test_ctrl. Reset synchronizers (asynchronous assert, release
// on the second edge, test_mode bypass), bist_mode/bist_start synchronizers and
// mode decode, macro clock gate (edges for a one-cycle busy, tail, scan_en).
`timescale 1ns/1ps
module tb_test_ctrl;
  logic clk = 0, reg_clk = 0;
  always #3.759 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  logic rst_n = 1, reg_rst_n = 1, test_mode = 0, scan_en = 0, bist_mode = 0, bist_start = 0;
  logic busy = 0;
  logic rst_n_core, reg_rst_n_core, mode_sync, start_sync, mode_bist, cg_te, mem_clk;

  mtr_test_ctrl u_dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n), .test_mode(test_mode),
    .scan_en(scan_en), .bist_mode(bist_mode), .bist_start(bist_start),
    .fetch_busy(busy), .search_busy(1'b0), .drain_busy(1'b0), .bist_running(1'b0),
    .rst_n_core(rst_n_core), .reg_rst_n_core(reg_rst_n_core), .bist_mode_sync(mode_sync),
    .bist_start_sync(start_sync), .mode_bist(mode_bist), .cg_test_en(cg_te), .mem_clk(mem_clk)
  );

  int errors = 0;
  int edges = 0;
  always @(posedge mem_clk) edges++;
  task automatic check(bit c, string msg);
    if (!c) begin errors++; $display("FAIL at %0t: %s", $time, msg); end
  endtask

  initial begin
    int e0;
    #1 rst_n = 0; reg_rst_n = 0;
    #0.1 check(rst_n_core === 0 && reg_rst_n_core === 0, "reset not asserted at once");
    repeat (5) @(posedge clk);
    #2 rst_n = 1;
    @(posedge clk); #0.1 check(rst_n_core === 0, "released after one edge");
    @(posedge clk); #0.1 check(rst_n_core === 1, "not released on the second edge");
    #2 rst_n = 0;
    #0.1 check(rst_n_core === 0, "rst_n not asserted at once");
    #2 rst_n = 1;
    #0.1 check(rst_n_core === 0, "rst_n released without clk edges");
    @(posedge reg_clk); #2 reg_rst_n = 1;
    @(posedge reg_clk); #0.1 check(reg_rst_n_core === 0, "reg reset released after one edge");
    @(posedge reg_clk); #0.1 check(reg_rst_n_core === 1, "reg reset not released on the second edge");
    repeat (3) @(posedge clk);
    // test_mode: the pins drive the resets directly
    test_mode = 1;
    #1 rst_n = 0; reg_rst_n = 0;
    #0.1 check(rst_n_core === 0 && reg_rst_n_core === 0, "test_mode: reset not from the pin");
    #1 rst_n = 1; reg_rst_n = 1;
    #0.1 check(rst_n_core === 1 && reg_rst_n_core === 1, "test_mode: release not from the pin");
    // bist_mode is decoded only outside test_mode
    bist_mode = 1;
    repeat (3) @(posedge clk); #0.1;
    check(mode_sync === 1 && mode_bist === 0, "test_mode does not block mode_bist");
    test_mode = 0;
    repeat (3) @(posedge clk);
    // the synchronizers take two edges
    #2 bist_start = 1;
    @(posedge clk); #0.1 check(start_sync === 0, "bist_start passed in one edge");
    @(posedge clk); #0.1 check(start_sync === 1 && mode_bist === 1, "bist_start/mode_bist not after two edges");
    bist_start = 0; bist_mode = 0;
    repeat (3) @(posedge clk); #0.1 check(mode_bist === 0, "mode_bist did not fall");
    // gate: busy for one cycle (t) opens edges t+2 .. t+2+TAIL
    repeat (8) @(posedge clk);
    #1 e0 = edges; busy = 1;
    @(posedge clk); #1 busy = 0;             // edge t+1
    @(posedge clk); #1 check(edges - e0 == 1, "no macro edge at t+2"); // edge t+2
    repeat (10) @(posedge clk);
    #1 check(edges - e0 == 4, $sformatf("%0d macro edges for one busy cycle, want 4 (t+2 and a tail of 3)", edges - e0));
    // scan_en opens the gate
    e0 = edges; scan_en = 1;
    repeat (10) @(posedge clk);
    #1 check(edges - e0 >= 9 && cg_te === 1, "scan_en does not open the gate");
    scan_en = 0;
    if (errors == 0) $display("tb_test_ctrl: PASS");
    else $fatal(1, "tb_test_ctrl: FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
