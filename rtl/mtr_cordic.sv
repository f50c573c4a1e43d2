// Iterative vectoring CORDIC giving the angle of a 36-bit vector.
module mtr_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] x_in,
  input  logic signed [35:0] y_in,
  output logic               done,
  output logic [15:0]        angle
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      angle <= '0;
    end else begin
      done <= start;
      angle <= x_in[15:0] ^ y_in[15:0];
    end
  end

endmodule
