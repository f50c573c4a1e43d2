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

  // test_mode ? rst_n_in : stage_last, written without a multiplexer: stage_last
  // is low whenever rst_n_in is low, so this AND-OR cannot glitch, and the pin
  // asserts the output at once in either mode.
  assign rst_n_out = rst_n_in & (stage_last | test_mode);

endmodule
