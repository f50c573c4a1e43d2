// Unit bench: mtr_mem_pair read latency, bank and half select, bit masks and
// simultaneous read/write, against the kit's behavioural macro model, with the
// macro clock from mtr_test_ctrl's gate opened only by the requests' own busy.
`timescale 1ns/1ps
module tb_pair;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  always #3.759 clk = ~clk;

  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic busy;
  logic rst_n_core, mem_clk;

  mtr_test_ctrl u_tc (
    .clk(clk), .reg_clk(clk), .rst_n(rst_n), .reg_rst_n(rst_n), .test_mode(1'b0),
    .scan_en(scan_en), .bist_mode(1'b0), .bist_start(1'b0),
    .fetch_busy(busy), .search_busy(1'b0), .drain_busy(1'b0), .bist_running(1'b0),
    .rst_n_core(rst_n_core), .reg_rst_n_core(), .bist_mode_sync(), .bist_start_sync(),
    .mode_bist(), .cg_test_en(), .mem_clk(mem_clk)
  );

  logic        en0, we0, en1, we1, rd_sel, rd_half, hold;
  logic [7:0]  addr0, addr1;
  logic [47:0] wd0, wm0, wd1, wm1;
  logic [47:0] word_c, word_o;
  logic [23:0] samp_c, samp_o;
  logic [1:0]  fail_c, fail_o;

  mtr_mem_pair #(.OUTPUT(1'b0)) u_chip (
    .clk(clk), .mem_clk(mem_clk), .rst_n(rst_n_core),
    .ram0_en(en0), .ram0_we(we0), .ram0_addr(addr0), .ram0_wdata(wd0), .ram0_wmask(wm0),
    .ram1_en(en1), .ram1_we(we1), .ram1_addr(addr1), .ram1_wdata(wd1), .ram1_wmask(wm1),
    .rd_sel(rd_sel), .rd_half(rd_half), .rd_word(word_c), .rd_sample(samp_c),
    .bc_clear(1'b0), .bc_hold(hold), .bc_en(1'b0), .bc_men(1'b0), .bc_we(1'b0),
    .bc_re(1'b0), .bc_addr(8'h0), .bc_inv(1'b0), .bc_checker(1'b0), .bc_mask(2'd0),
    .bist_fail(fail_c)
  );

  mtr_mem_pair #(.OUTPUT(1'b1)) u_out (
    .clk(clk), .mem_clk(mem_clk), .rst_n(rst_n_core),
    .ram0_en(en0), .ram0_we(we0), .ram0_addr(addr0), .ram0_wdata(wd0), .ram0_wmask(wm0),
    .ram1_en(en1), .ram1_we(we1), .ram1_addr(addr1), .ram1_wdata(wd1), .ram1_wmask(wm1),
    .rd_sel(rd_sel), .rd_half(rd_half), .rd_word(word_o), .rd_sample(samp_o),
    .bc_clear(1'b0), .bc_hold(hold), .bc_en(1'b0), .bc_men(1'b0), .bc_we(1'b0),
    .bc_re(1'b0), .bc_addr(8'h0), .bc_inv(1'b0), .bc_checker(1'b0), .bc_mask(2'd0),
    .bist_fail(fail_o)
  );

  // REFERENCE
  logic [47:0] ref_mem [2][256];
  logic [47:0] exp_word [4];                 // by cycle mod 4
  logic        exp_half [4];
  logic        exp_valid [4];
  int          cyc = 0;
  int          errors = 0, reads = 0, writes = 0, masked = 0, both = 0;
  int          gclk_edges = 0;

  always @(posedge mem_clk) gclk_edges++;
  always @(posedge clk) cyc++;

  function automatic logic [47:0] rnd48();
    return {16'($urandom), $urandom};
  endfunction

  function automatic logic [47:0] rnd_mask();
    case ($urandom_range(0, 4))
      0, 1: return '1;
      2: return {24'h0, 24'hFFFFFF};
      3: return {24'hFFFFFF, 24'h0};
      default: return rnd48();
    endcase
  endfunction

  task automatic idle_inputs();
    en0 = 0; we0 = 0; en1 = 0; we1 = 0; rd_sel = 0; rd_half = 0; busy = 0;
    addr0 = '0; addr1 = '0; wd0 = '0; wm0 = '0; wd1 = '0; wm1 = '0;
  endtask

  task automatic fail(string msg);
    errors++;
    if (errors <= 10) $display("FAIL cycle %0d: %s", cyc, msg);
  endtask

  // Check at the negedge of cycle n the read presented in cycle n-3.
  task automatic check_outputs();
    int s = cyc % 4;                         // slot of cycle n-3 == n+1 mod 4
    s = (cyc + 1) % 4;
    if (exp_valid[s]) begin
      if (word_c !== exp_word[s]) fail($sformatf("chip rd_word %h, want %h", word_c, exp_word[s]));
      if (word_o !== exp_word[s]) fail($sformatf("out rd_word %h, want %h", word_o, exp_word[s]));
      if (samp_c !== (exp_half[s] ? exp_word[s][47:24] : exp_word[s][23:0]))
        fail($sformatf("chip rd_sample %h, half %0d, word %h", samp_c, exp_half[s], exp_word[s]));
    end
    if (samp_o !== 24'h0) fail("out pair rd_sample not zero");
    if (fail_c !== 2'b00 || fail_o !== 2'b00) fail("bist_fail set without BIST");
  endtask

  // One cycle of stimulus, presented at the negedge of cycle n.
  task automatic drive(input bit allow, input bit with_busy);
    int s = (cyc) % 4;
    exp_valid[s] = 1'b0;
    idle_inputs();
    if (allow) begin
      // macro 0
      if ($urandom_range(0, 2) != 0) begin
        en0 = 1; we0 = $urandom_range(0, 1); addr0 = 8'($urandom_range(0, 31));
        wd0 = rnd48(); wm0 = rnd_mask();
      end
      if ($urandom_range(0, 2) != 0) begin
        en1 = 1; we1 = $urandom_range(0, 1); addr1 = 8'($urandom_range(0, 31));
        wd1 = rnd48(); wm1 = rnd_mask();
      end
      rd_sel = $urandom_range(0, 1);
      rd_half = $urandom_range(0, 1);
      // the selected macro reads, if it is enabled for reading
      if ((rd_sel == 0 && en0 && !we0) || (rd_sel == 1 && en1 && !we1)) begin
        exp_valid[s] = 1'b1;
        exp_word[s]  = rd_sel ? ref_mem[1][addr1] : ref_mem[0][addr0];
        exp_half[s]  = rd_half;
        reads++;
        if (en0 && en1 && (we0 || we1)) both++;
      end
      if (en0 && we0) begin
        ref_mem[0][addr0] = (ref_mem[0][addr0] & ~wm0) | (wd0 & wm0);
        writes++; if (wm0 != '1) masked++;
      end
      if (en1 && we1) begin
        ref_mem[1][addr1] = (ref_mem[1][addr1] & ~wm1) | (wd1 & wm1);
        writes++; if (wm1 != '1) masked++;
      end
      busy = with_busy ? (en0 | en1) : 1'b0;
    end
  endtask

  initial begin
    int edges_before;
    idle_inputs();
    hold = 0;
    for (int i = 0; i < 4; i++) exp_valid[i] = 0;
    #1 rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (5) @(negedge clk);
    // Fill the first 32 words of both macros with whole-word writes.
    for (int a = 0; a < 32; a++) begin
      @(negedge clk);
      check_outputs();
      exp_valid[cyc % 4] = 0;
      idle_inputs();
      en0 = 1; we0 = 1; addr0 = 8'(a); wd0 = rnd48(); wm0 = '1;
      en1 = 1; we1 = 1; addr1 = 8'(a); wd1 = rnd48(); wm1 = '1;
      ref_mem[0][a] = wd0; ref_mem[1][a] = wd1;
      busy = 1;
    end
    // Random traffic; busy only in request cycles (the tightest gating), with
    // random idle gaps so the gate closes and reopens.
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      check_outputs();
      drive($urandom_range(0, 9) != 0 || n % 500 > 480 ? ($urandom_range(0, 9) != 0) : 1'b0, 1'b1);
    end
    // The gate stays shut when nothing is busy.
    for (int n = 0; n < 8; n++) begin
      @(negedge clk); check_outputs(); drive(0, 1);
    end
    edges_before = gclk_edges;
    repeat (50) begin @(negedge clk); check_outputs(); drive(0, 1); end
    if (gclk_edges != edges_before) fail($sformatf("%0d mem_clk edges while idle", gclk_edges - edges_before));
    // scan_en opens the gate.
    scan_en = 1; edges_before = gclk_edges;
    repeat (20) @(negedge clk);
    if (gclk_edges - edges_before < 19) fail("scan_en does not open the macro clock gate");
    scan_en = 0;
    repeat (8) begin @(negedge clk); check_outputs(); drive(0, 1); end
    // bc_hold blocks functional enables: writes under hold must not land.
    hold = 1;
    repeat (2) begin @(negedge clk); check_outputs(); drive(0, 1); end
    repeat (20) begin
      @(negedge clk); check_outputs();
      idle_inputs();
      en0 = 1; we0 = 1; addr0 = 8'($urandom_range(0, 31)); wd0 = rnd48(); wm0 = '1; busy = 1;
    end
    @(negedge clk); idle_inputs();
    repeat (2) begin @(negedge clk); check_outputs(); drive(0, 1); end
    hold = 0;
    repeat (3) begin @(negedge clk); drive(0, 1); end
    for (int a = 0; a < 32; a++) begin
      @(negedge clk); check_outputs(); drive(0, 1);
      en0 = 1; addr0 = 8'(a); rd_sel = 0; rd_half = 0; busy = 1;
      exp_valid[cyc % 4] = 1; exp_word[cyc % 4] = ref_mem[0][a]; exp_half[cyc % 4] = 0;
    end
    repeat (4) begin @(negedge clk); check_outputs(); drive(0, 1); end
    $display("tb_pair: %0d reads checked, %0d writes (%0d masked), %0d cycles with a read beside a write",
             reads, writes, masked, both);
    if (errors == 0 && reads > 1000 && masked > 1000 && both > 100) begin
      $display("tb_pair: PASS");
    end else begin
      $display("tb_pair: FAIL (%0d errors)", errors);
      $fatal(1, "tb_pair failed");
    end
    $finish;
  end
endmodule
