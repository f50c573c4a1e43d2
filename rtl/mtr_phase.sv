// Quadratic phase per frequency and rotation of the interpolated samples.
module mtr_phase #(
  parameter int SIDE_W = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            issue_valid,
  input  logic signed [mtr_pkg::LOG2N-1:0] issue_ks,
  input  logic [31:0]                     issue_rate,

  input  logic                            in_valid,
  input  logic signed [11:0]              in_i,
  input  logic signed [11:0]              in_q,
  input  logic [SIDE_W-1:0]               in_side,
  output logic                            out_valid,
  output logic signed [11:0]              out_i,
  output logic signed [11:0]              out_q,
  output logic                            out_sat,
  output logic [SIDE_W-1:0]               out_side
);

  localparam int LOG2N = mtr_pkg::LOG2N;
  localparam int SQUARE_W = 2 * LOG2N - 1;  // k_s^2 <= N^2/4

  // ISSUE SIDE: SQUARE OF THE FREQUENCY
  logic [SQUARE_W-1:0] square_1;
  logic [31:0]         rate_1;
  logic [2*LOG2N-1:0]  square_full;
  logic                unused_square;

  assign square_full = issue_ks * issue_ks;
  assign unused_square = square_full[2*LOG2N-1];

  always_ff @(posedge clk) begin
    square_1 <= square_full[SQUARE_W-1:0];
    rate_1 <= issue_rate;
  end

  // PHASE PRODUCT, TWO HALVES
  // p x k_s^2 is cut at bit 6 of the square and only the low 32 bits are kept.
  logic [31:0] phase_low;
  logic [31:0] phase_high;

  always_ff @(posedge clk) begin
    phase_low <= rate_1 * 32'(square_1[5:0]);
    phase_high <= rate_1 * 32'(square_1[SQUARE_W-1:6]);
  end

  // TABLE INDEX
  logic [31:0] phase;
  logic [9:0]  index [3];                    // stage 3 to 5
  logic        unused_phase;

  assign phase = phase_low + {phase_high[25:0], 6'd0};
  assign unused_phase = ^{phase[21:0], phase_high[31:26]};

  always_ff @(posedge clk) begin
    index[0] <= phase[31:22];
    index[1] <= index[0];
    index[2] <= index[1];
  end

  // QUARTER-WAVE LOOKUP
  // S[j] and S[256 - j] give both functions in every quadrant.
  logic [8:0]  mirror;
  logic [10:0] wave_near;
  logic [10:0] wave_far;
  logic [10:0] near_6;
  logic [10:0] far_6;
  logic [1:0]  quadrant_6;

  assign mirror = 9'd256 - 9'(index[2][7:0]);

  mtr_sine_table u_near (
    .index (9'(index[2][7:0])),
    .value (wave_near)
  );

  mtr_sine_table u_far (
    .index (mirror),
    .value (wave_far)
  );

  always_ff @(posedge clk) begin
    near_6 <= wave_near;
    far_6 <= wave_far;
    quadrant_6 <= index[2][9:8];
  end

  // SINE AND COSINE
  // The rotation uses three products: k1 = c (I + Q), k2 = I (-s - c), k3 = Q (c - s), so
  // I' = k1 - k3 and Q' = k1 + k2. The quadrant and the two table sums take a cycle each,
  // ahead of the sample.
  logic signed [11:0] sin_6;
  logic signed [11:0] cos_6;
  logic signed [11:0] sin_7;
  logic signed [11:0] cos_7;
  logic signed [11:0] cos_8;
  logic signed [12:0] sum_neg_8;             // -s - c
  logic signed [12:0] diff_8;                // c - s

  always_comb begin
    unique case (quadrant_6)
      2'd0: begin
        sin_6 = 12'(near_6);
        cos_6 = 12'(far_6);
      end
      2'd1: begin
        sin_6 = 12'(far_6);
        cos_6 = -12'(near_6);
      end
      2'd2: begin
        sin_6 = -12'(near_6);
        cos_6 = -12'(far_6);
      end
      default: begin
        sin_6 = -12'(far_6);
        cos_6 = 12'(near_6);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sin_7 <= sin_6;
    cos_7 <= cos_6;
    cos_8 <= cos_7;
    sum_neg_8 <= -13'(sin_7) - 13'(cos_7);
    diff_8 <= 13'(cos_7) - 13'(sin_7);
  end

  // SAMPLE SIDE CONTROL
  logic [2:0]        valid;
  logic [SIDE_W-1:0] side [3];
  logic [6:0]        issued;                 // issue_valid, one bit a stage

  // Every sample must meet the table values issued for it seven cycles earlier.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      issued <= '0;
    end else begin
      valid <= {valid[1:0], in_valid};
      issued <= {issued[5:0], issue_valid};
      if (in_valid) begin
        assert (issued[6]);
      end
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    side[1] <= side[0];
    side[2] <= side[1];
  end

  // INPUT REGISTERS
  logic signed [11:0] i_1;
  logic signed [11:0] q_1;
  logic signed [12:0] sum_iq;

  always_ff @(posedge clk) begin
    i_1 <= in_i;
    q_1 <= in_q;
    sum_iq <= 13'(in_i) + 13'(in_q);
  end

  // ROTATION, PARTIAL PRODUCTS
  // Each product is cut at bit 6 of its table factor: x t = x t[high] 64 + x t[5:0].
  logic signed [6:0]  cos_low;
  logic signed [5:0]  cos_high;
  logic signed [6:0]  sum_neg_low;
  logic signed [6:0]  sum_neg_high;
  logic signed [6:0]  diff_low;
  logic signed [6:0]  diff_high;
  logic signed [19:0] k1_low;
  logic signed [18:0] k1_high;
  logic signed [18:0] k2_low;
  logic signed [18:0] k2_high;
  logic signed [18:0] k3_low;
  logic signed [18:0] k3_high;
  logic signed [20:0] real_low;
  logic signed [19:0] real_high;
  logic signed [20:0] imag_low;
  logic signed [19:0] imag_high;

  assign cos_low = signed'({1'b0, cos_8[5:0]});
  assign cos_high = cos_8[11:6];
  assign sum_neg_low = signed'({1'b0, sum_neg_8[5:0]});
  assign sum_neg_high = sum_neg_8[12:6];
  assign diff_low = signed'({1'b0, diff_8[5:0]});
  assign diff_high = diff_8[12:6];
  assign k1_low = sum_iq * cos_low;
  assign k1_high = sum_iq * cos_high;
  assign k2_low = i_1 * sum_neg_low;
  assign k2_high = i_1 * sum_neg_high;
  assign k3_low = q_1 * diff_low;
  assign k3_high = q_1 * diff_high;

  always_ff @(posedge clk) begin
    real_low <= 21'(k1_low) - 21'(k3_low);
    real_high <= 20'(k1_high) - 20'(k3_high);
    imag_low <= 21'(k1_low) + 21'(k2_low);
    imag_high <= 20'(k1_high) + 20'(k2_high);
  end

  // ROTATION, SUM, ROUNDING AND SATURATION
  // The rotated value fits in 25 bits, so the sum is formed modulo 2^25.
  function automatic logic [12:0] clamp_12(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return {1'b1, 12'sd2047};
    end else if (value < -14'sd2048) begin
      return {1'b1, -12'sd2048};
    end
    return {1'b0, value[11:0]};
  endfunction

  logic [24:0] real_sum;
  logic [24:0] imag_sum;
  logic [12:0] real_clamped;
  logic [12:0] imag_clamped;
  logic        unused_sum;

  assign real_sum = 25'({real_high, 6'd0}) + 25'(real_low) + 25'd1024;
  assign imag_sum = 25'({imag_high, 6'd0}) + 25'(imag_low) + 25'd1024;
  assign unused_sum = ^{real_sum[10:0], imag_sum[10:0]};
  assign real_clamped = clamp_12(real_sum[24:11]);
  assign imag_clamped = clamp_12(imag_sum[24:11]);

  always_ff @(posedge clk) begin
    out_i <= real_clamped[11:0];
    out_q <= imag_clamped[11:0];
    out_sat <= real_clamped[12] | imag_clamped[12];
  end

  assign out_valid = valid[2];
  assign out_side = side[2];

endmodule
