// Twiddle multiplier between two stage pairs of the transform.
module mtr_fft_twiddle #(
  parameter int LOG2N = mtr_pkg::LOG2N,
  parameter int LOG2L = LOG2N,            // block length of the pair before
  parameter int WIDTH = 14
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_i,
  output logic signed [WIDTH-1:0] out_q
);

  localparam int LOG2Q = LOG2L - 2;

  // POSITION IN THE FRAME
  logic [LOG2N-1:0] count;
  logic [LOG2N-1:0] pos;
  logic             active;

  assign pos = in_first ? '0 : count;
  assign active = in_first || (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      out_first <= 1'b0;
    end else begin
      count <= active ? pos + 1'b1 : '0;
      out_first <= active && (pos == LOG2N'(2));
    end
  end

  // TWIDDLE INDEX
  // Offset n of quarter q takes W(n r N/L) with r the bit reverse of q. The
  // index is kept on a 64-point circle, so N = 32 uses every second entry.
  logic [LOG2Q-1:0] offset;
  logic [1:0]       quarter;
  logic [LOG2Q+1:0] multiple;
  logic [5:0]       index;

  // The first sample of a frame always takes W(0), so the index is formed from the
  // count alone and in_first only clears it at the end.
  assign offset = count[LOG2Q-1:0];
  assign quarter = count[LOG2L-1:LOG2Q];
  assign multiple = (quarter[1] ? (LOG2Q+2)'(offset) : '0)
                 + (quarter[0] ? (LOG2Q+2)'({offset, 1'b0}) : '0);
  assign index = in_first ? '0 : 6'(multiple) << (6 - LOG2L);

  // QUARTER-WAVE TABLE
  // 16384 cos(2 pi angle / 64), rounded
  function automatic logic [14:0] cosine(input logic [4:0] angle);
    case (angle)
      5'd0:    cosine = 15'd16384;
      5'd1:    cosine = 15'd16305;
      5'd2:    cosine = 15'd16069;
      5'd3:    cosine = 15'd15679;
      5'd4:    cosine = 15'd15137;
      5'd5:    cosine = 15'd14449;
      5'd6:    cosine = 15'd13623;
      5'd7:    cosine = 15'd12665;
      5'd8:    cosine = 15'd11585;
      5'd9:    cosine = 15'd10394;
      5'd10:   cosine = 15'd9102;
      5'd11:   cosine = 15'd7723;
      5'd12:   cosine = 15'd6270;
      5'd13:   cosine = 15'd4756;
      5'd14:   cosine = 15'd3196;
      5'd15:   cosine = 15'd1606;
      default: cosine = 15'd0;
    endcase
  endfunction

  // W(16k + u) equals (-j)^k W(u) exactly, so the input is turned by (-j)^k
  // and multiplied by W(u) = C - jS. Three multipliers then suffice with
  // k1 = C (ar + ai), re = k1 - ai (C - S) and im = k1 - ar (C + S).
  logic [1:0]         turn;
  logic [3:0]         step;
  logic [14:0]        cos_part;
  logic [14:0]        sin_part;

  assign turn = index[5:4];
  assign step = index[3:0];
  assign cos_part = cosine({1'b0, step});
  assign sin_part = cosine(5'd16 - {1'b0, step});

  // STAGE 1: TURN, PRE-ADD AND TABLE
  logic signed [WIDTH-1:0] turned_i;
  logic signed [WIDTH-1:0] turned_q;
  logic signed [WIDTH:0]   turned_sum;

  always_comb begin
    case (turn)
      2'd0: begin
        turned_i = in_i;
        turned_q = in_q;
        turned_sum = (WIDTH+1)'(in_i) + (WIDTH+1)'(in_q);
      end
      2'd1: begin
        turned_i = in_q;
        turned_q = -in_i;
        turned_sum = (WIDTH+1)'(in_q) - (WIDTH+1)'(in_i);
      end
      2'd2: begin
        turned_i = -in_i;
        turned_q = -in_q;
        turned_sum = -((WIDTH+1)'(in_i) + (WIDTH+1)'(in_q));
      end
      default: begin
        turned_i = -in_q;
        turned_q = in_i;
        turned_sum = (WIDTH+1)'(in_i) - (WIDTH+1)'(in_q);
      end
    endcase
  end

  logic signed [WIDTH-1:0] a_i;
  logic signed [WIDTH-1:0] a_q;
  logic signed [WIDTH:0]   a_sum;
  logic [14:0]             c_reg;          // C, at most 16384
  logic signed [15:0]      d_reg;          // C - S
  logic [14:0]             e_reg;          // C + S, at most 23170

  always_ff @(posedge clk) begin
    a_i <= turned_i;
    a_q <= turned_q;
    a_sum <= turned_sum;
    c_reg <= cos_part;
    d_reg <= signed'({1'b0, cos_part}) - signed'({1'b0, sin_part});
    e_reg <= cos_part + sin_part;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each constant is split into an upper and a lower byte, and the six products are
  // registered on their own, so this stage holds multipliers of eight bits only.
  localparam int PART_W = WIDTH + 9;

  logic signed [PART_W-1:0] wide_i;
  logic signed [PART_W-1:0] wide_q;
  logic signed [PART_W-1:0] wide_sum;
  logic signed [PART_W-1:0] c_high;
  logic signed [PART_W-1:0] c_low;
  logic signed [PART_W-1:0] d_high;
  logic signed [PART_W-1:0] d_low;
  logic signed [PART_W-1:0] e_high;
  logic signed [PART_W-1:0] e_low;
  logic signed [PART_W-1:0] k1_high;       // C (ar + ai)
  logic signed [PART_W-1:0] k1_low;
  logic signed [PART_W-1:0] k2_high;       // ai (C - S)
  logic signed [PART_W-1:0] k2_low;
  logic signed [PART_W-1:0] k3_high;       // ar (C + S)
  logic signed [PART_W-1:0] k3_low;

  assign wide_i = PART_W'(a_i);
  assign wide_q = PART_W'(a_q);
  assign wide_sum = PART_W'(a_sum);
  assign c_high = PART_W'(c_reg[14:8]);
  assign c_low = PART_W'(c_reg[7:0]);
  assign d_high = PART_W'(signed'(d_reg[15:8]));
  assign d_low = PART_W'(d_reg[7:0]);
  assign e_high = PART_W'(e_reg[14:8]);
  assign e_low = PART_W'(e_reg[7:0]);

  always_ff @(posedge clk) begin
    k1_high <= wide_sum * c_high;
    k1_low <= wide_sum * c_low;
    k2_high <= wide_q * d_high;
    k2_low <= wide_q * d_low;
    k3_high <= wide_i * e_high;
    k3_low <= wide_i * e_low;
  end

  // STAGE 3: SUM AND ROUND
  localparam int FULL_W = PART_W + 9;

  logic signed [FULL_W-1:0] real_full;
  logic signed [FULL_W-1:0] imag_full;

  assign real_full = (FULL_W'(k1_high) <<< 8) - (FULL_W'(k2_high) <<< 8)
                   + FULL_W'(k1_low) - FULL_W'(k2_low) + FULL_W'(8192);
  assign imag_full = (FULL_W'(k1_high) <<< 8) - (FULL_W'(k3_high) <<< 8)
                   + FULL_W'(k1_low) - FULL_W'(k3_low) + FULL_W'(8192);

  always_ff @(posedge clk) begin
    out_i <= WIDTH'(real_full >>> 14);
    out_q <= WIDTH'(imag_full >>> 14);
  end

endmodule
