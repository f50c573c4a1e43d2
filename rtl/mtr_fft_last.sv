// Last butterfly of the transform with output conjugation and saturation.
module mtr_fft_last #(
  parameter int LOG2N = mtr_pkg::LOG2N,
  parameter int IN_W = 16,
  parameter bit PAIR = 1'b1               // second butterfly of a pair, else a radix-2 stage
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_first,
  input  logic                    conj,
  input  logic signed [IN_W-1:0]  in_i,
  input  logic signed [IN_W-1:0]  in_q,
  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [14:0]      out_i,
  output logic signed [14:0]      out_q,
  output logic                    out_sat
);

  localparam int SUM_W = IN_W + 1;
  localparam int RES_W = PAIR ? IN_W : SUM_W;

  // POSITION IN THE FRAME
  logic [LOG2N-1:0] count;
  logic [LOG2N-1:0] pos;
  logic             active;
  logic             second;
  logic             rotate;
  logic             last_sample;
  logic             valid_next;

  assign pos = in_first ? '0 : count;
  assign active = in_first || (count != '0);
  assign second = active && pos[0];
  assign rotate = PAIR && second && pos[1];
  assign valid_next = (active && (pos != '0)) || last_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      last_sample <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      count <= active ? pos + 1'b1 : '0;
      last_sample <= active && (pos == '1);
      out_valid <= valid_next;
      out_first <= active && (pos == LOG2N'(1));
    end
  end

  // BUTTERFLY
  // The rotate select picks each adder's operand and direction ahead of the adders,
  // and the rounding constant of the scaling goes into the same sum.
  localparam logic signed [SUM_W-1:0] ROUND = SUM_W'(int'(PAIR));

  logic signed [RES_W-1:0] head_i;
  logic signed [RES_W-1:0] head_q;
  logic signed [IN_W-1:0]  operand_i;
  logic signed [IN_W-1:0]  operand_q;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;
  logic signed [SUM_W-1:0] diff_i;
  logic signed [SUM_W-1:0] diff_q;

  assign operand_i = rotate ? in_q : in_i;
  assign operand_q = rotate ? in_i : in_q;

  assign sum_i = SUM_W'(head_i) + SUM_W'(operand_i) + ROUND;
  assign diff_i = SUM_W'(head_i) - SUM_W'(operand_i) + ROUND;
  assign sum_q = rotate ? SUM_W'(head_q) - SUM_W'(operand_q) + ROUND
                        : SUM_W'(head_q) + SUM_W'(operand_q) + ROUND;
  assign diff_q = rotate ? SUM_W'(head_q) + SUM_W'(operand_q) + ROUND
                         : SUM_W'(head_q) - SUM_W'(operand_q) + ROUND;

  logic signed [RES_W-1:0] sum_out_i;
  logic signed [RES_W-1:0] sum_out_q;
  logic signed [RES_W-1:0] diff_out_i;
  logic signed [RES_W-1:0] diff_out_q;

  generate
    if (PAIR) begin : g_scale
      assign sum_out_i = RES_W'(sum_i >>> 1);
      assign sum_out_q = RES_W'(sum_q >>> 1);
      assign diff_out_i = RES_W'(diff_i >>> 1);
      assign diff_out_q = RES_W'(diff_q >>> 1);
    end else begin : g_full
      assign sum_out_i = sum_i;
      assign sum_out_q = sum_q;
      assign diff_out_i = diff_i;
      assign diff_out_q = diff_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    head_i <= second ? diff_out_i : RES_W'(in_i);
    head_q <= second ? diff_out_q : RES_W'(in_q);
  end

  // CONJUGATE AND SATURATE
  // The inverse conjugates the exact result and saturates afterwards, so
  // -(-16384) never has to fit in 15 bits. The negated sum is formed beside the
  // sum rather than after it: -((v + 1) >>> 1) equals (-v) >>> 1 with v the sum
  // before rounding, which keeps one carry chain on the Q output.
  localparam int NEG_W = SUM_W + 1;

  logic signed [NEG_W-1:0] negated_full_q;
  logic signed [RES_W:0]   negated_sum_q;
  logic signed [RES_W:0]   negated_head_q;
  logic signed [RES_W-1:0] result_i;
  logic signed [RES_W:0]   conj_q;
  logic                    high_i;
  logic                    low_i;
  logic                    high_q;
  logic                    low_q;

  assign negated_full_q = rotate ? NEG_W'(operand_q) - NEG_W'(head_q)
                                 : -NEG_W'(head_q) - NEG_W'(operand_q);
  assign negated_sum_q = (RES_W+1)'(negated_full_q >>> int'(PAIR));
  assign negated_head_q = -(RES_W+1)'(head_q);

  always_comb begin
    if (second) begin
      result_i = sum_out_i;
      conj_q = conj ? negated_sum_q : (RES_W+1)'(sum_out_q);
    end else begin
      result_i = head_i;
      conj_q = conj ? negated_head_q : (RES_W+1)'(head_q);
    end
  end

  assign high_i = result_i > RES_W'(16383);
  assign low_i = result_i < -RES_W'(16384);
  assign high_q = conj_q > (RES_W+1)'(16383);
  assign low_q = conj_q < -(RES_W+1)'(16384);

  localparam logic [14:0] TOP = 15'h3fff;
  localparam logic [14:0] BOTTOM = 15'h4000;

  always_ff @(posedge clk) begin
    out_i <= high_i ? TOP : (low_i ? BOTTOM : result_i[14:0]);
    out_q <= high_q ? TOP : (low_q ? BOTTOM : conj_q[14:0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sat <= 1'b0;
    end else begin
      out_sat <= valid_next && (high_i || low_i || high_q || low_q);
    end
  end

endmodule
