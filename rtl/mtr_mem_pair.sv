// One face-to-face macro pair: input registers, read capture, bank and half
// select, and the BIST collar.
//
// Read timing: request (ramK_en high, ramK_we low, rd_sel and rd_half) in cycle
// t; the input registers load at edge t+1 and drive the macro pins; the macro
// (mem_clk) reads at edge t+2; A_DOUT goes straight into the capture registers
// at edge t+3; rd_word and rd_sample are valid in cycle t+3, selected from the
// capture registers by rd_sel and rd_half delayed through three registers.
//
// BIST collar: the bc_* lines come from mtr_mbist's registers; the collar
// registers them here (one cycle of wire), expands the data, mask and expected
// words locally, drives both macros' BIST ports from the same registers, and
// compares each macro's captured read word four cycles after the line cycle.
// bist_fail[k] is sticky for u_ramK, cleared by rst_n and bc_clear.
module mtr_mem_pair #(
  parameter bit OUTPUT = 1'b0    // 1: output pair (whole words only, rd_sample zero)
) (
  input  logic        clk,       // core clock: all registers of the pair
  input  logic        mem_clk,   // gated macro clock
  input  logic        rst_n,
  // macro 0 (south macro, u_ram0)
  input  logic        ram0_en,
  input  logic        ram0_we,
  input  logic [7:0]  ram0_addr,
  input  logic [47:0] ram0_wdata,
  input  logic [47:0] ram0_wmask,  // 1 = write that bit
  // macro 1 (u_ram1)
  input  logic        ram1_en,
  input  logic        ram1_we,
  input  logic [7:0]  ram1_addr,
  input  logic [47:0] ram1_wdata,
  input  logic [47:0] ram1_wmask,
  // read select, presented with the read request
  input  logic        rd_sel,      // 0: u_ram0, 1: u_ram1
  input  logic        rd_half,     // 0: bits 23:0, 1: bits 47:24
  output logic [47:0] rd_word,
  output logic [23:0] rd_sample,
  // BIST broadcast lines from mtr_mbist
  input  logic        bc_clear,    // clear the sticky fail bits
  input  logic        bc_hold,     // BIST owns the macros: functional enables forced off
  input  logic        bc_en,       // A_BIST_EN
  input  logic        bc_men,      // A_BIST_MEN
  input  logic        bc_we,       // write
  input  logic        bc_re,       // read and compare
  input  logic [7:0]  bc_addr,
  input  logic        bc_inv,      // data = background inverted
  input  logic        bc_checker,  // checkerboard background (else solid)
  input  logic [1:0]  bc_mask,     // 0: all bits, 1: even bits, 2: odd bits
  output logic [1:0]  bist_fail    // sticky, bit k for u_ramK
);

  // FUNCTIONAL INPUT REGISTERS (edge t+1), driving the macro pins
  logic        hold_q;                       // collar copy of bc_hold
  logic        f0_men_q, f0_wen_q, f0_ren_q;
  logic        f1_men_q, f1_wen_q, f1_ren_q;
  logic [7:0]  f0_addr_q, f1_addr_q;
  logic [47:0] f0_din_q, f1_din_q;
  logic [47:0] f0_bm_q, f1_bm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_men_q <= 1'b0;
      f0_wen_q <= 1'b0;
      f0_ren_q <= 1'b0;
      f1_men_q <= 1'b0;
      f1_wen_q <= 1'b0;
      f1_ren_q <= 1'b0;
    end else begin
      f0_men_q <= ram0_en & ~hold_q;
      f0_wen_q <= ram0_en & ram0_we;
      f0_ren_q <= ram0_en & ~ram0_we;
      f1_men_q <= ram1_en & ~hold_q;
      f1_wen_q <= ram1_en & ram1_we;
      f1_ren_q <= ram1_en & ~ram1_we;
    end
  end

  // Address, data and mask: unreset, loaded only with an access.
  always_ff @(posedge clk) begin
    if (ram0_en) f0_addr_q <= ram0_addr;
    if (ram1_en) f1_addr_q <= ram1_addr;
    if (ram0_en & ram0_we) begin
      f0_din_q <= ram0_wdata;
      f0_bm_q  <= ram0_wmask;
    end
    if (ram1_en & ram1_we) begin
      f1_din_q <= ram1_wdata;
      f1_bm_q  <= ram1_wmask;
    end
  end

  // BIST COLLAR: broadcast lines registered here, pattern expanded locally.
  // Background bit i: solid 0, or checkerboard i[0] ^ addr[0]. Data bit i is the
  // background bit inverted when bc_inv. Mask: all bits, even bits (M1) or odd
  // bits (M2). Expected read bit i: background bit inverted where bc_inv and the
  // mask bit are both set (the mixed word after a masked write of the inverse).
  // Both data and expected words have one value on even and one on odd bits.
  logic       b_clear_q;
  logic       b_en_q, b_men_q, b_wen_q, b_ren_q;
  logic [7:0] b_addr_q;
  logic       b_din_even_q, b_din_odd_q;
  logic       b_bm_even_q, b_bm_odd_q;
  logic       b_exp_even_q, b_exp_odd_q;

  logic bg_even, bg_odd, bm_even, bm_odd;
  assign bg_even = bc_checker & bc_addr[0];
  assign bg_odd  = bc_checker & ~bc_addr[0];
  assign bm_even = (bc_mask != 2'd2);
  assign bm_odd  = (bc_mask != 2'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q       <= 1'b0;
      b_clear_q    <= 1'b0;
      b_en_q       <= 1'b0;
      b_men_q      <= 1'b0;
      b_wen_q      <= 1'b0;
      b_ren_q      <= 1'b0;
      b_addr_q     <= '0;
      b_din_even_q <= 1'b0;
      b_din_odd_q  <= 1'b0;
      b_bm_even_q  <= 1'b0;
      b_bm_odd_q   <= 1'b0;
      b_exp_even_q <= 1'b0;
      b_exp_odd_q  <= 1'b0;
    end else begin
      hold_q       <= bc_hold;
      b_clear_q    <= bc_clear;
      b_en_q       <= bc_en;
      b_men_q      <= bc_men;
      b_wen_q      <= bc_we;
      b_ren_q      <= bc_re;
      b_addr_q     <= bc_addr;
      b_din_even_q <= bg_even ^ bc_inv;
      b_din_odd_q  <= bg_odd ^ bc_inv;
      b_bm_even_q  <= bm_even;
      b_bm_odd_q   <= bm_odd;
      b_exp_even_q <= bg_even ^ (bc_inv & bm_even);
      b_exp_odd_q  <= bg_odd ^ (bc_inv & bm_odd);
    end
  end

  logic [47:0] b_din, b_bm;
  assign b_din = {24{b_din_odd_q, b_din_even_q}};
  assign b_bm  = {24{b_bm_odd_q, b_bm_even_q}};

  // MACROS
  logic [47:0] dout0, dout1;

  mtr_sram u_ram0 (
    .clk       (mem_clk),
    .men       (f0_men_q),
    .wen       (f0_wen_q),
    .ren       (f0_ren_q),
    .addr      (f0_addr_q),
    .din       (f0_din_q),
    .bm        (f0_bm_q),
    .dout      (dout0),
    .bist_en   (b_en_q),
    .bist_men  (b_men_q),
    .bist_wen  (b_wen_q),
    .bist_ren  (b_ren_q),
    .bist_addr (b_addr_q),
    .bist_din  (b_din),
    .bist_bm   (b_bm)
  );

  mtr_sram u_ram1 (
    .clk       (mem_clk),
    .men       (f1_men_q),
    .wen       (f1_wen_q),
    .ren       (f1_ren_q),
    .addr      (f1_addr_q),
    .din       (f1_din_q),
    .bm        (f1_bm_q),
    .dout      (dout1),
    .bist_en   (b_en_q),
    .bist_men  (b_men_q),
    .bist_wen  (b_wen_q),
    .bist_ren  (b_ren_q),
    .bist_addr (b_addr_q),
    .bist_din  (b_din),
    .bist_bm   (b_bm)
  );

  // CAPTURE (edge t+3): macro outputs straight into registers
  logic [47:0] cap0_q, cap1_q;

  always_ff @(posedge clk) begin
    cap0_q <= dout0;
    cap1_q <= dout1;
  end

  // SELECTS, delayed to line up with the capture registers
  logic [2:0] sel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sel_q <= '0;
    else        sel_q <= {sel_q[1:0], rd_sel};
  end

  assign rd_word = sel_q[2] ? cap1_q : cap0_q;

  if (OUTPUT) begin : g_no_half
    assign rd_sample = '0;
  end else begin : g_half
    logic [2:0] half_q;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) half_q <= '0;
      else        half_q <= {half_q[1:0], rd_half};
    end
    assign rd_sample = half_q[2] ? rd_word[47:24] : rd_word[23:0];
  end

  // BIST COMPARE: a read whose lines were on bc_* in cycle C reaches the pins in
  // C+1, the macro at edge C+2 and the capture registers at edge C+3; it is
  // compared in cycle C+3 and lands in the sticky bits at edge C+4.
  logic [2:1] cmp_q;                         // cmp_q[k]: compare due k+1 cycles on
  logic [2:1] exp_even_q, exp_odd_q;
  logic [1:0] fail_q;
  logic [47:0] exp_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_q      <= '0;
      exp_even_q <= '0;
      exp_odd_q  <= '0;
    end else begin
      cmp_q[1]      <= b_en_q & b_men_q & b_ren_q & ~b_wen_q;
      exp_even_q[1] <= b_exp_even_q;
      exp_odd_q[1]  <= b_exp_odd_q;
      cmp_q[2]      <= cmp_q[1];
      exp_even_q[2] <= exp_even_q[1];
      exp_odd_q[2]  <= exp_odd_q[1];
    end
  end

  assign exp_word = {24{exp_odd_q[2], exp_even_q[2]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (b_clear_q) begin
      fail_q <= '0;
    end else if (cmp_q[2]) begin
      fail_q[0] <= fail_q[0] | (|(cap0_q ^ exp_word));
      fail_q[1] <= fail_q[1] | (|(cap1_q ^ exp_word));
    end
  end

  assign bist_fail = fail_q;

endmodule
