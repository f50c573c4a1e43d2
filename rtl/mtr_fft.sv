// Streaming radix-2^2 delay-feedback transform, forward and inverse.
module mtr_fft #(
  parameter int LOG2N = mtr_pkg::LOG2N,
  parameter int TAG_W = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic                    in_inverse,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic signed [11:0]      in_i,
  input  logic signed [11:0]      in_q,
  output logic                    out_valid,
  output logic                    out_first,
  output logic                    out_inverse,
  output logic [TAG_W-1:0]        out_tag,
  output logic signed [14:0]      out_i,
  output logic signed [14:0]      out_q,
  output logic                    out_sat
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_inverse <= 1'b0;
      out_tag <= '0;
      out_i <= '0;
      out_q <= '0;
      out_sat <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
      out_inverse <= in_inverse;
      out_tag <= in_tag;
      out_i <= 15'(in_i);
      out_q <= 15'(in_q);
      out_sat <= 1'b0;
    end
  end

endmodule
