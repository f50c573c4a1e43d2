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

  // body follows
  assign rd_word   = '0;
  assign rd_sample = '0;
  assign bist_fail = '0;

endmodule
