// Bench-side behavioural model of the kit clock gate sg13g2_slgcp_1 for
// use in Verilator, whose specify handling leaves the kit model's delayed_* nets
// undriven. Same function as the kit model: a latch transparent while CLK is
// low takes GATE | SCE, and GCLK = CLK & latch.
`timescale 1ns/10ps
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  logic  en_l;
  always_latch begin
    if (!CLK) en_l = GATE | SCE;
  end
  assign GCLK = CLK & en_l;
endmodule
