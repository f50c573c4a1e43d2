// Bench-side copy of the kit's behavioural model of RM_IHPSG13_1P_256x48_c2_bm_bist
// (RM_IHPSG13_1P_core_behavioral_bm_bist.v: BIST mux, bit mask, write-through),
// with one injectable fault per instance, set by the bench through hierarchical
// references:
//   fault_kind 0 none
//              1 cell (fault_addr, fault_bit) stuck at 0
//              2 cell (fault_addr, fault_bit) stuck at 1
//              3 write-mask bit fault_bit stuck at enabled
//              4 write-mask bit fault_bit stuck at disabled
//              5 cell (fault_addr, fault_bit) cannot rise (transition fault)
//              6 address decoder: a write to fault_addr also writes fault_addr2
//              7 coupling: a rising write of (fault_addr, fault_bit) sets
//                (fault_addr2, fault_bit)
//              8 read data bit fault_bit stuck at 1 on the BIST path only
`timescale 1ns/10ps
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  int fault_kind = 0;
  int fault_addr = 0;
  int fault_addr2 = 0;
  int fault_bit = 0;

  logic [47:0] memory [256];
  logic [47:0] dr_r;

  wire [7:0]  addr_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] din_mux  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] bm_raw   = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        men_mux  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen_mux  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren_mux  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire        clk_mux  = A_BIST_EN ? A_BIST_CLK : A_CLK;

  function automatic logic [47:0] faulty_mask(logic [47:0] m);
    logic [47:0] r = m;
    if (fault_kind == 3) r[fault_bit] = 1'b1;
    if (fault_kind == 4) r[fault_bit] = 1'b0;
    return r;
  endfunction

  function automatic logic [47:0] stored(int a);
    logic [47:0] w = memory[a];
    if (fault_kind == 1 && a == fault_addr) w[fault_bit] = 1'b0;
    if (fault_kind == 2 && a == fault_addr) w[fault_bit] = 1'b1;
    return w;
  endfunction

  task automatic write_word(int a, logic [47:0] d, logic [47:0] m);
    logic [47:0] old = stored(a);
    logic [47:0] nw  = (old & ~m) | (d & m);
    if (fault_kind == 5 && a == fault_addr && !old[fault_bit]) nw[fault_bit] = 1'b0;
    if (fault_kind == 7 && a == fault_addr && !old[fault_bit] && nw[fault_bit])
      memory[fault_addr2][fault_bit] = 1'b1;
    memory[a] = nw;
  endtask

  always @(posedge clk_mux) begin
    logic [47:0] m;
    m = faulty_mask(bm_raw);
    if (men_mux && wen_mux) begin
      write_word(int'(addr_mux), din_mux, m);
      if (fault_kind == 6 && int'(addr_mux) == fault_addr) write_word(fault_addr2, din_mux, m);
      if (ren_mux) dr_r <= stored(int'(addr_mux));
    end else if (men_mux && ren_mux) begin
      dr_r <= stored(int'(addr_mux));
      if (fault_kind == 8 && A_BIST_EN) dr_r[fault_bit] <= 1'b1;
    end
  end

  assign A_DOUT = dr_r;

endmodule
