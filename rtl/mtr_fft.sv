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

  // FRAME RECORDS
  // A frame's direction and tag are handed on at two points, the twiddle of
  // the first pair and the output. Each hop is shorter than a frame, so a
  // record is never overwritten before it is passed on.
  logic             start;
  logic             input_inverse;
  logic [TAG_W-1:0] input_tag;
  logic             middle_inverse;
  logic [TAG_W-1:0] middle_tag;
  logic             last_inverse;
  logic             middle_first;
  logic             last_first;
  logic             output_load;
  logic             conj_in;

  assign start = in_valid && in_first;
  assign conj_in = start ? in_inverse : input_inverse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_inverse <= 1'b0;
      input_tag <= '0;
      middle_inverse <= 1'b0;
      middle_tag <= '0;
      last_inverse <= 1'b0;
      output_load <= 1'b0;
      out_inverse <= 1'b0;
      out_tag <= '0;
    end else begin
      if (start) begin
        input_inverse <= in_inverse;
        input_tag <= in_tag;
      end
      if (middle_first) begin
        middle_inverse <= input_inverse;
        middle_tag <= input_tag;
      end
      if (last_first) begin
        last_inverse <= middle_inverse;
      end
      output_load <= last_first;
      if (output_load) begin
        out_inverse <= middle_inverse;
        out_tag <= middle_tag;
      end
    end
  end

  // STAGES
  // Each pair widens the data by one bit. A butterfly at most doubles the
  // magnitude and the scaling halves it, so no stage can wrap.
  generate
    if (LOG2N == 6) begin : g_64
      logic               first1;
      logic               first3;
      logic               first4;
      logic               first6;
      logic               first7;
      logic signed [13:0] s0_i;
      logic signed [13:0] s0_q;
      logic signed [13:0] s1_i;
      logic signed [13:0] s1_q;
      logic signed [13:0] t0_i;
      logic signed [13:0] t0_q;
      logic signed [14:0] s2_i;
      logic signed [14:0] s2_q;
      logic signed [14:0] s3_i;
      logic signed [14:0] s3_q;
      logic signed [14:0] t1_i;
      logic signed [14:0] t1_q;
      logic signed [15:0] s4_i;
      logic signed [15:0] s4_q;

      mtr_fft_butterfly #(.LOG2N(6), .LOG2D(5), .IN_W(12), .CONJ(1'b1)) u_stage0 (
        .clk(clk), .rst_n(rst_n), .in_first(start), .conj(conj_in),
        .in_i(in_i), .in_q(in_q), .out_first(first1), .out_i(s0_i), .out_q(s0_q));
      mtr_fft_butterfly #(.LOG2N(6), .LOG2D(4), .IN_W(14), .ROTATE(1'b1), .SCALE(1'b1)) u_stage1 (
        .clk(clk), .rst_n(rst_n), .in_first(first1), .conj(1'b0),
        .in_i(s0_i), .in_q(s0_q), .out_first(middle_first), .out_i(s1_i), .out_q(s1_q));
      mtr_fft_twiddle #(.LOG2N(6), .LOG2L(6), .WIDTH(14)) u_twiddle0 (
        .clk(clk), .rst_n(rst_n), .in_first(middle_first),
        .in_i(s1_i), .in_q(s1_q), .out_first(first3), .out_i(t0_i), .out_q(t0_q));
      mtr_fft_butterfly #(.LOG2N(6), .LOG2D(3), .IN_W(14)) u_stage2 (
        .clk(clk), .rst_n(rst_n), .in_first(first3), .conj(1'b0),
        .in_i(t0_i), .in_q(t0_q), .out_first(first4), .out_i(s2_i), .out_q(s2_q));
      mtr_fft_butterfly #(.LOG2N(6), .LOG2D(2), .IN_W(15), .ROTATE(1'b1), .SCALE(1'b1)) u_stage3 (
        .clk(clk), .rst_n(rst_n), .in_first(first4), .conj(1'b0),
        .in_i(s2_i), .in_q(s2_q), .out_first(first6), .out_i(s3_i), .out_q(s3_q));
      mtr_fft_twiddle #(.LOG2N(6), .LOG2L(4), .WIDTH(15)) u_twiddle1 (
        .clk(clk), .rst_n(rst_n), .in_first(first6),
        .in_i(s3_i), .in_q(s3_q), .out_first(first7), .out_i(t1_i), .out_q(t1_q));
      mtr_fft_butterfly #(.LOG2N(6), .LOG2D(1), .IN_W(15)) u_stage4 (
        .clk(clk), .rst_n(rst_n), .in_first(first7), .conj(1'b0),
        .in_i(t1_i), .in_q(t1_q), .out_first(last_first), .out_i(s4_i), .out_q(s4_q));
      mtr_fft_last #(.LOG2N(6), .IN_W(16), .PAIR(1'b1)) u_stage5 (
        .clk(clk), .rst_n(rst_n), .in_first(last_first), .conj(last_inverse),
        .in_i(s4_i), .in_q(s4_q), .out_valid(out_valid), .out_first(out_first),
        .out_i(out_i), .out_q(out_q), .out_sat(out_sat));
    end else if (LOG2N == 5) begin : g_32
      logic               first1;
      logic               first3;
      logic               first4;
      logic               first6;
      logic signed [13:0] s0_i;
      logic signed [13:0] s0_q;
      logic signed [13:0] s1_i;
      logic signed [13:0] s1_q;
      logic signed [13:0] t0_i;
      logic signed [13:0] t0_q;
      logic signed [14:0] s2_i;
      logic signed [14:0] s2_q;
      logic signed [14:0] s3_i;
      logic signed [14:0] s3_q;
      logic signed [14:0] t1_i;
      logic signed [14:0] t1_q;

      mtr_fft_butterfly #(.LOG2N(5), .LOG2D(4), .IN_W(12), .CONJ(1'b1)) u_stage0 (
        .clk(clk), .rst_n(rst_n), .in_first(start), .conj(conj_in),
        .in_i(in_i), .in_q(in_q), .out_first(first1), .out_i(s0_i), .out_q(s0_q));
      mtr_fft_butterfly #(.LOG2N(5), .LOG2D(3), .IN_W(14), .ROTATE(1'b1), .SCALE(1'b1)) u_stage1 (
        .clk(clk), .rst_n(rst_n), .in_first(first1), .conj(1'b0),
        .in_i(s0_i), .in_q(s0_q), .out_first(middle_first), .out_i(s1_i), .out_q(s1_q));
      mtr_fft_twiddle #(.LOG2N(5), .LOG2L(5), .WIDTH(14)) u_twiddle0 (
        .clk(clk), .rst_n(rst_n), .in_first(middle_first),
        .in_i(s1_i), .in_q(s1_q), .out_first(first3), .out_i(t0_i), .out_q(t0_q));
      mtr_fft_butterfly #(.LOG2N(5), .LOG2D(2), .IN_W(14)) u_stage2 (
        .clk(clk), .rst_n(rst_n), .in_first(first3), .conj(1'b0),
        .in_i(t0_i), .in_q(t0_q), .out_first(first4), .out_i(s2_i), .out_q(s2_q));
      mtr_fft_butterfly #(.LOG2N(5), .LOG2D(1), .IN_W(15), .ROTATE(1'b1), .SCALE(1'b1)) u_stage3 (
        .clk(clk), .rst_n(rst_n), .in_first(first4), .conj(1'b0),
        .in_i(s2_i), .in_q(s2_q), .out_first(first6), .out_i(s3_i), .out_q(s3_q));
      mtr_fft_twiddle #(.LOG2N(5), .LOG2L(3), .WIDTH(15)) u_twiddle1 (
        .clk(clk), .rst_n(rst_n), .in_first(first6),
        .in_i(s3_i), .in_q(s3_q), .out_first(last_first), .out_i(t1_i), .out_q(t1_q));
      mtr_fft_last #(.LOG2N(5), .IN_W(15), .PAIR(1'b0)) u_stage4 (
        .clk(clk), .rst_n(rst_n), .in_first(last_first), .conj(last_inverse),
        .in_i(t1_i), .in_q(t1_q), .out_valid(out_valid), .out_first(out_first),
        .out_i(out_i), .out_q(out_q), .out_sat(out_sat));
    end
  endgenerate

  // FRAME RULES
  logic [LOG2N-1:0] in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_count <= '0;
    end else if (in_valid) begin
      in_count <= in_count + 1'b1;
    end
  end

  // Both checks wait for reset, since the input registers start from any state.
  frame_shape : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> (in_first == (in_count == '0)));
  no_gap : assert property (@(posedge clk) disable iff (!rst_n) (in_count != '0) |-> in_valid);

endmodule
