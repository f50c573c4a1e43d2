// Reset synchronizer: asserts asynchronously with rst_n_in, releases after two
// clk edges. In test_mode the raw pin drives the output instead.
module mtr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_first;
  logic stage_last;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last  <= stage_first;
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage_last;

endmodule
