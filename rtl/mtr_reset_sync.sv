// Reset synchronizer with a test bypass to the raw pin.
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

  // The pin reaches the clears only through the test_mode leg, so that outside test
  // the raw reset drives nothing but this synchronizer. test_mode is static, so the
  // select cannot glitch.
  assign rst_n_out = (test_mode & rst_n_in) | (~test_mode & stage_last);

endmodule
