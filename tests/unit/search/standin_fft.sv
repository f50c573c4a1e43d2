// Behavioural transform for the search bench: a delay line with a gain of 2 forward and 8 inverse.
module search_fft_standin #(
  parameter int LATENCY = mtr_pkg::FFT_LATENCY
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic [7:0]         in_tag,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_inverse,
  output logic [7:0]         out_tag,
  output logic signed [14:0] out_i,
  output logic signed [14:0] out_q,
  output logic               out_sat
);
  logic               valid_line [LATENCY];
  logic               first_line [LATENCY];
  logic               inverse_line [LATENCY];
  logic [7:0]         tag_line [LATENCY];
  logic signed [14:0] i_line [LATENCY];
  logic signed [14:0] q_line [LATENCY];
  logic               frame_inverse;
  logic [7:0]         frame_tag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY; s++) valid_line[s] <= 1'b0;
    end else begin
      valid_line[0] <= in_valid;
      first_line[0] <= in_first;
      inverse_line[0] <= in_first ? in_inverse : frame_inverse;
      tag_line[0] <= in_first ? in_tag : frame_tag;
      i_line[0] <= in_inverse ? 15'(in_i) * 15'sd8 : 15'(in_i) * 15'sd2;
      q_line[0] <= in_inverse ? 15'(in_q) * 15'sd8 : 15'(in_q) * 15'sd2;
      for (int s = 1; s < LATENCY; s++) begin
        valid_line[s] <= valid_line[s-1];
        first_line[s] <= first_line[s-1];
        inverse_line[s] <= inverse_line[s-1];
        tag_line[s] <= tag_line[s-1];
        i_line[s] <= i_line[s-1];
        q_line[s] <= q_line[s-1];
      end
    end
  end

  always @(posedge clk) begin
    if (in_valid && in_first) begin
      frame_inverse <= in_inverse;
      frame_tag <= in_tag;
    end
  end

  // The first stage counts as the input register, so position k leaves LATENCY cycles after sample k.
  assign out_valid = valid_line[LATENCY-1];
  assign out_first = first_line[LATENCY-1];
  assign out_inverse = inverse_line[LATENCY-1];
  assign out_tag = tag_line[LATENCY-1];
  assign out_i = i_line[LATENCY-1];
  assign out_q = q_line[LATENCY-1];
  assign out_sat = 1'b0;
endmodule
