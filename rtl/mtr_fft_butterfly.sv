// Delay-feedback butterfly stage of the transform.
module mtr_fft_butterfly #(
  parameter int LOG2N = mtr_pkg::LOG2N,
  parameter int LOG2D = LOG2N - 1,        // feedback delay is 2^LOG2D
  parameter int IN_W = 12,
  parameter bit CONJ = 1'b0,              // conjugate the input while conj is high
  parameter bit ROTATE = 1'b0,            // -j on the last quarter of a block
  parameter bit SCALE = 1'b0,             // (v + 1) >>> 1 on every result
  localparam int OUT_W = IN_W + int'(CONJ) + 1 - int'(SCALE)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_first,
  input  logic                    conj,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  output logic                    out_first,
  output logic signed [OUT_W-1:0] out_i,
  output logic signed [OUT_W-1:0] out_q
);

  localparam int DELAY = 1 << LOG2D;
  localparam int X_W = IN_W + int'(CONJ);
  localparam int SUM_W = X_W + 1;

  // POSITION IN THE FRAME
  logic [LOG2N-1:0] count;
  logic [LOG2N-1:0] pos;
  logic             active;
  logic             second;
  logic             rotate;

  assign pos = in_first ? '0 : count;
  assign active = in_first || (count != '0);
  assign second = active && pos[LOG2D];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = second && pos[LOG2D+1];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      out_first <= 1'b0;
    end else begin
      count <= active ? pos + 1'b1 : '0;
      out_first <= active && (pos == LOG2N'(DELAY));
    end
  end

  // INPUT
  logic signed [X_W-1:0] x_i;
  logic signed [X_W-1:0] x_q;

  generate
    if (CONJ) begin : g_conj
      assign x_i = X_W'(in_i);
      assign x_q = conj ? -X_W'(in_q) : X_W'(in_q);
    end else begin : g_direct
      assign x_i = in_i;
      assign x_q = in_q;
    end
  endgenerate

  // BUTTERFLY
  // -j b equals (b_q, -b_i), so the rotate select picks each adder's operand and
  // direction instead of negating the input. The conjugate of the first stage
  // likewise only turns the direction of the Q adders. Both selects act ahead of
  // the adders, and the rounding constant of the scaling is added in the same sum,
  // so every result has a single carry chain.
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(int'(SCALE));

  logic signed [OUT_W-1:0] head_i;
  logic signed [OUT_W-1:0] head_q;
  logic signed [X_W-1:0]   operand_i;
  logic signed [X_W-1:0]   operand_q;
  logic                    sum_minus_q;     // the Q sum subtracts its operand
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-1:0] diff_i;
  logic signed [SUM_W-1:0] diff_q;

  assign operand_i = rotate ? x_q : x_i;
  assign operand_q = rotate ? x_i : X_W'(in_q);
  assign sum_minus_q = rotate || (CONJ && conj);

  assign sum_i = SUM_W'(head_i) + SUM_W'(operand_i) + ROUND;
  assign diff_i = SUM_W'(head_i) - SUM_W'(operand_i) + ROUND;
  assign sum_q = sum_minus_q ? SUM_W'(head_q) - SUM_W'(operand_q) + ROUND
                             : SUM_W'(head_q) + SUM_W'(operand_q) + ROUND;
  assign diff_q = sum_minus_q ? SUM_W'(head_q) + SUM_W'(operand_q) + ROUND
                              : SUM_W'(head_q) - SUM_W'(operand_q) + ROUND;

  logic signed [OUT_W-1:0] sum_out_i;
  logic signed [OUT_W-1:0] sum_out_q;
  logic signed [OUT_W-1:0] diff_out_i;
  logic signed [OUT_W-1:0] diff_out_q;

  generate
    if (SCALE) begin : g_scale
      assign sum_out_i = OUT_W'(sum_i >>> 1);
      assign sum_out_q = OUT_W'(sum_q >>> 1);
      assign diff_out_i = OUT_W'(diff_i >>> 1);
      assign diff_out_q = OUT_W'(diff_q >>> 1);
    end else begin : g_full
      assign sum_out_i = sum_i;
      assign sum_out_q = sum_q;
      assign diff_out_i = diff_i;
      assign diff_out_q = diff_q;
    end
  endgenerate

  // FEEDBACK DELAY
  logic signed [OUT_W-1:0] line_i [DELAY];
  logic signed [OUT_W-1:0] line_q [DELAY];

  assign head_i = line_i[DELAY-1];
  assign head_q = line_q[DELAY-1];

  always_ff @(posedge clk) begin
    line_i[0] <= second ? diff_out_i : OUT_W'(x_i);
    line_q[0] <= second ? diff_out_q : OUT_W'(x_q);
    for (int k = 1; k < DELAY; k++) begin
      line_i[k] <= line_i[k-1];
      line_q[k] <= line_q[k-1];
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    out_i <= second ? sum_out_i : head_i;
    out_q <= second ? sum_out_q : head_q;
  end

endmodule
