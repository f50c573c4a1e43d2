// Integrated clock gate: the kit cell sg13g2_slgcp_1 (latch on the low phase,
// AND with the clock). The gate opens for an edge when enable or test_enable
// was high in the cycle before that edge.
module mtr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
