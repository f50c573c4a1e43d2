// Walk shift per frequency and two-tap range interpolator.
module mtr_interp #(
  parameter int SIDE_W = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     ks_valid,
  input  logic signed [mtr_pkg::LOG2N-1:0]  ks,
  input  logic signed [15:0]       walk,
  output logic                     shift_valid,
  output logic signed [mtr_pkg::LOG2N+3:0]  shift_m,
  output logic [5:0]               shift_f,

  input  logic                     in_valid,
  input  logic [5:0]               in_f,
  input  logic signed [11:0]       in_a_i,
  input  logic signed [11:0]       in_a_q,
  input  logic signed [11:0]       in_b_i,
  input  logic signed [11:0]       in_b_q,
  input  logic [SIDE_W-1:0]        in_side,
  output logic                     out_valid,
  output logic signed [11:0]       out_i,
  output logic signed [11:0]       out_q,
  output logic [SIDE_W-1:0]        out_side
);

  localparam int LOG2N = mtr_pkg::LOG2N;

  // WALK SHIFT
  logic signed [LOG2N+15:0] shift;
  logic                     unused_shift;

  assign unused_shift = ^shift[5:0];

  assign shift = walk * ks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
      shift_m <= '0;
      shift_f <= '0;
    end else begin
      shift_valid <= ks_valid;
      shift_m <= shift[LOG2N+15:12];
      shift_f <= shift[11:6];
    end
  end

  // INPUT REGISTERS
  logic [3:0]              valid;              // one bit a stage
  logic [SIDE_W-1:0]       side [4];
  logic [5:0]              frac_1;
  logic [5:0]              frac_2;
  logic signed [11:0]      a_i_1;
  logic signed [11:0]      a_q_1;
  logic signed [11:0]      b_i_1;
  logic signed [11:0]      b_q_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    side[0] <= in_side;
    side[1] <= side[0];
    side[2] <= side[1];
    side[3] <= side[2];
  end

  always_ff @(posedge clk) begin
    frac_1 <= in_f;
    a_i_1 <= in_a_i;
    a_q_1 <= in_a_q;
    b_i_1 <= in_b_i;
    b_q_1 <= in_b_q;
  end

  // DIFFERENCE
  // X_a (64 - f) + X_b f is computed as 64 X_a + (X_b - X_a) f, one product a component.
  logic signed [11:0] a_i_2;
  logic signed [11:0] a_q_2;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;

  always_ff @(posedge clk) begin
    frac_2 <= frac_1;
    a_i_2 <= a_i_1;
    a_q_2 <= a_q_1;
    diff_i <= 13'(b_i_1) - 13'(a_i_1);
    diff_q <= 13'(b_q_1) - 13'(a_q_1);
  end

  // PRODUCT AND ROUNDING
  logic signed [18:0] prod_i;
  logic signed [18:0] prod_q;
  logic signed [18:0] round_i;
  logic signed [18:0] round_q;
  logic signed [11:0] a_i_3;
  logic signed [11:0] a_q_3;
  logic signed [11:0] step_i_3;
  logic signed [11:0] step_q_3;
  logic               unused_round;

  assign prod_i = diff_i * signed'({1'b0, frac_2});
  assign prod_q = diff_q * signed'({1'b0, frac_2});
  assign round_i = prod_i + 19'sd32;
  assign round_q = prod_q + 19'sd32;
  assign unused_round = ^{round_i[18], round_i[5:0], round_q[18], round_q[5:0]};

  always_ff @(posedge clk) begin
    a_i_3 <= a_i_2;
    a_q_3 <= a_q_2;
    step_i_3 <= round_i[17:6];
    step_q_3 <= round_q[17:6];
  end

  // SUM
  // The result lies between X_a and X_b, so 12 bits hold it.
  always_ff @(posedge clk) begin
    out_i <= a_i_3 + step_i_3;
    out_q <= a_q_3 + step_q_3;
  end

  assign out_valid = valid[3];
  assign out_side = side[3];

endmodule
