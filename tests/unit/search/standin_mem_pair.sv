// Behavioural chip pair for the search bench: input registers, macro, capture and select.
module search_pair_standin (
  input  logic        clk,
  input  logic        ram0_en,
  input  logic        ram0_we,
  input  logic [7:0]  ram0_addr,
  input  logic [47:0] ram0_wdata,
  input  logic [47:0] ram0_wmask,
  input  logic        ram1_en,
  input  logic        ram1_we,
  input  logic [7:0]  ram1_addr,
  input  logic [47:0] ram1_wdata,
  input  logic [47:0] ram1_wmask,
  input  logic        rd_sel,
  input  logic        rd_half,
  output logic [23:0] rd_sample
);
  logic [47:0] mem0 [256];
  logic [47:0] mem1 [256];

  logic        en0_q, we0_q, en1_q, we1_q, sel_q, half_q, sel_m, half_m, sel_c, half_c;
  logic [7:0]  addr0_q, addr1_q;
  logic [47:0] wdata0_q, wmask0_q, wdata1_q, wmask1_q, dout0, dout1, cap0, cap1, word;

  always @(posedge clk) begin
    en0_q <= ram0_en;
    we0_q <= ram0_we;
    addr0_q <= ram0_addr;
    wdata0_q <= ram0_wdata;
    wmask0_q <= ram0_wmask;
    en1_q <= ram1_en;
    we1_q <= ram1_we;
    addr1_q <= ram1_addr;
    wdata1_q <= ram1_wdata;
    wmask1_q <= ram1_wmask;
    sel_q <= rd_sel;
    half_q <= rd_half;

    if (en0_q && we0_q) mem0[addr0_q] <= (mem0[addr0_q] & ~wmask0_q) | (wdata0_q & wmask0_q);
    if (en0_q && !we0_q) dout0 <= mem0[addr0_q];
    if (en1_q && we1_q) mem1[addr1_q] <= (mem1[addr1_q] & ~wmask1_q) | (wdata1_q & wmask1_q);
    if (en1_q && !we1_q) dout1 <= mem1[addr1_q];
    sel_m <= sel_q;
    half_m <= half_q;

    cap0 <= dout0;
    cap1 <= dout1;
    sel_c <= sel_m;
    half_c <= half_m;
  end

  assign word = sel_c ? cap1 : cap0;
  assign rd_sample = half_c ? word[47:24] : word[23:0];
endmodule
