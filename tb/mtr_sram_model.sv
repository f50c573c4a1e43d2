`timescale 1ns / 1ps

// Clock edges seen at the pins of every macro instance together. The testbench reads them here
// because the netlists keep no hierarchy that would lead to the gated clock.
package mtr_sram_clock;
  longint  edges = 0;
  realtime last_edge = 0.0;
endpackage

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  logic [47:0] memory [256];
  logic [47:0] dout;

  assign A_DOUT = dout;

  // PORT SELECT
  wire        bist = A_BIST_EN;
  wire        clock = bist ? A_BIST_CLK : A_CLK;
  wire        men = bist ? A_BIST_MEN : A_MEN;
  wire        wen = bist ? A_BIST_WEN : A_WEN;
  wire        ren = bist ? A_BIST_REN : A_REN;
  wire [7:0]  addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [47:0] din = bist ? A_BIST_DIN : A_DIN;
  wire [47:0] bm = bist ? A_BIST_BM : A_BM;

  // FAULT SELECT
  // +sram_fault=TEXT picks every instance whose path contains TEXT, with '/' and '.' taken
  // as the same separator so that flattened netlist names match too. The match may start
  // inside a name, since flattening can prefix the first level (u_u_chip_pair2.u_ram1).
  bit          fault_data;                 // bit fault_bit reads as 1
  bit          fault_mask;                 // bit fault_bit of the mask is always enabled
  int          fault_bit = 0;
  logic [47:0] fault_one;

  function automatic string plain_path(input string text);
    string result = "";
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c == "/") result = {result, "."};
      else if (c != "\\" && c != " ") result = {result, string'(c)};
    end
    return {".", result, "."};
  endfunction

  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  string       fault_text;
  string       fault_part;
  string       fault_kind;

  initial begin
    fault_data = 1'b0;
    fault_mask = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (!$value$plusargs("sram_fault_kind=%s", fault_kind)) fault_kind = "data";
      if (!$value$plusargs("sram_fault_bit=%d", fault_bit)) fault_bit = 0;
      fault_part = plain_path(fault_text);
      fault_part = fault_part.substr(1, fault_part.len() - 1);
      if (path_contains(plain_path($sformatf("%m")), fault_part)) begin
        if (fault_kind == "mask") fault_mask = 1'b1;
        else fault_data = 1'b1;
        $display("sram model: %s fault on bit %0d in %m", fault_kind, fault_bit);
      end
    end
    fault_one = 48'd1 << fault_bit;
  end

  function automatic logic [47:0] stored(input logic [47:0] word);
    return fault_data ? (word | fault_one) : word;
  endfunction

  // ARRAY
  always @(posedge clock) begin
    logic [47:0] mask;
    logic [47:0] merged;
    mask = fault_mask ? (bm | fault_one) : bm;
    if (men === 1'b1 && wen === 1'b1) begin
      merged = (memory[addr] & ~mask) | (din & mask);
      memory[addr] <= merged;
      if (ren === 1'b1) dout <= stored(merged);
      else if (ren !== 1'b0) dout <= 'x;
    end else if (men === 1'b1 && ren === 1'b1 && wen === 1'b0) begin
      dout <= stored(memory[addr]);
    end else if (men !== 1'b0 && (wen !== 1'b0 || ren !== 1'b0)) begin
      // unknown control: the read port and the addressed word are unknown
      dout <= 'x;
      if (wen !== 1'b0) memory[addr] <= 'x;
    end
  end

  // CLOCK EDGES
  always @(posedge A_CLK) begin
    mtr_sram_clock::edges++;
    mtr_sram_clock::last_edge = $realtime;
  end

  always @(posedge A_BIST_CLK) begin
    mtr_sram_clock::edges++;
    mtr_sram_clock::last_edge = $realtime;
  end

  // A_BIST_EN GUARD
  // The datasheet forbids any access one cycle before and one cycle after a change of
  // A_BIST_EN. We take that strictly: no access at the last edge with the old level, the
  // first edge with the new level, or the edge after it. The first edges may still carry a
  // random start state, so the guard is armed from the third edge on.
  logic bist_before = 1'bx;
  logic access_before = 1'b0;
  bit   changed_before = 1'b0;
  int   edges_seen = 0;

  always @(posedge A_CLK) begin
    logic access;
    bit changed;
    access = (A_MEN === 1'b1) || (A_BIST_MEN === 1'b1);
    changed = (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (bist_before === 1'b0 || bist_before === 1'b1)
              && A_BIST_EN !== bist_before;
    if (edges_seen < 3) edges_seen++;
    else begin
      if (changed && access_before)
        $error("%m: access in the cycle before A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
      if (changed && access)
        $error("%m: access in the cycle in which A_BIST_EN went from %b to %b", bist_before, A_BIST_EN);
      if (changed_before && access)
        $error("%m: access in the cycle after A_BIST_EN went to %b", bist_before);
    end
    bist_before = A_BIST_EN;
    access_before = access;
    changed_before = changed;
  end

  // FILL OWNERSHIP
  // Fetch owns a chip bank while it fills it, and it only writes whole words. The beats come
  // bin by bin, so each macro of the bank is written from address 0 up to address 255. Any
  // other functional access between those two writes comes from an owner that the bank does
  // not have. A fill cut by rst_n restarts at address 0, and the memory test ends it.
  bit   filling = 1'b0;

  always @(posedge A_CLK) begin : fill_owner
    bit whole;
    if (A_BIST_EN !== 1'b0) filling = 1'b0;
    else if (A_MEN !== 1'b0) begin
      whole = A_MEN === 1'b1 && A_WEN === 1'b1 && A_BM === {48{1'b1}};
      if (filling && !whole)
        $error("%m: access other than a whole-word write while fetch fills the bank (A_WEN %b, A_ADDR %h)",
               A_WEN, A_ADDR);
      if (whole && A_ADDR === 8'h00) filling = 1'b1;
      else if (whole && A_ADDR === 8'hFF) filling = 1'b0;
    end
  end

endmodule
