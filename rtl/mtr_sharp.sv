// Pass sharpness, peak and best-pass tracking over inverse transform outputs.
module mtr_sharp (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_last,
  input  logic [4:0]         in_pass,
  input  logic signed [14:0] in_i,
  input  logic signed [14:0] in_q,
  input  logic               best_clear,

  output logic               result_valid,
  output logic [4:0]         result_pass,
  output logic [43:0]        result_sharpness,
  output logic [14:0]        result_peak,
  output logic [4:0]         best_pass,
  output logic [43:0]        best_sharpness,
  output logic [14:0]        best_peak
);

  // CONTROL PIPELINE
  logic [3:0] valid;                         // stage 1 to 4
  logic [3:0] last;
  logic [4:0] pass [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[2:0], in_last};
    pass[0] <= in_pass;
    pass[1] <= pass[0];
    pass[2] <= pass[1];
    pass[3] <= pass[2];
  end

  // SQUARES, FIRST HALF
  // x^2 is cut at bit 8 into high^2 2^16 + 2 high low 2^8 + low^2, so the two squares
  // keep their halved partial products.
  logic signed [6:0]  i_high;
  logic signed [6:0]  q_high;
  logic [7:0]         i_low;
  logic [7:0]         q_low;
  logic [12:0]        i_high_sq;
  logic signed [14:0] i_cross;
  logic [15:0]        i_low_sq;
  logic [12:0]        q_high_sq;
  logic signed [14:0] q_cross;
  logic [15:0]        q_low_sq;
  logic [14:0]        mag_i;
  logic [14:0]        mag_q;
  logic [14:0]        mag_1;

  assign i_high = in_i[14:8];
  assign q_high = in_q[14:8];
  assign i_low = in_i[7:0];
  assign q_low = in_q[7:0];
  assign mag_i = in_i[14] ? 15'(-in_i) : 15'(in_i);
  assign mag_q = in_q[14] ? 15'(-in_q) : 15'(in_q);

  always_ff @(posedge clk) begin
    i_high_sq <= 13'(i_high * i_high);
    i_cross <= i_high * signed'({1'b0, i_low});
    i_low_sq <= i_low * i_low;
    q_high_sq <= 13'(q_high * q_high);
    q_cross <= q_high * signed'({1'b0, q_low});
    q_low_sq <= q_low * q_low;
    mag_1 <= (mag_i > mag_q) ? mag_i : mag_q;
  end

  // ROUNDED POWER
  logic [29:0] power;
  logic [15:0] level_2;
  logic        unused_power;

  assign power = {1'b0, i_high_sq, 16'd0} + {{6{i_cross[14]}}, i_cross, 9'd0} + 30'(i_low_sq) +
                 {1'b0, q_high_sq, 16'd0} + {{6{q_cross[14]}}, q_cross, 9'd0} + 30'(q_low_sq) + 30'd8192;
  assign unused_power = ^power[13:0];

  // The clamp at 65535 is left out because 15-bit inputs give at most 32768.
  always_ff @(posedge clk) begin
    level_2 <= power[29:14];
  end

  // PEAK OF THE PASS
  logic [14:0] peak_run;
  logic [14:0] peak_new;
  logic [14:0] peak [3];                     // stage 2 to 4

  assign peak_new = (mag_1 > peak_run) ? mag_1 : peak_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_run <= '0;
    end else if (valid[0]) begin
      peak_run <= last[0] ? 15'd0 : peak_new;
    end
  end

  always_ff @(posedge clk) begin
    peak[0] <= peak_new;
    peak[1] <= peak[0];
    peak[2] <= peak[1];
  end

  // SQUARE OF THE LEVEL
  logic [7:0]  level_high;
  logic [7:0]  level_low;
  logic [14:0] level_high_sq;
  logic [15:0] level_cross;
  logic [15:0] level_low_sq;
  logic [31:0] energy;

  assign level_high = level_2[15:8];
  assign level_low = level_2[7:0];

  always_ff @(posedge clk) begin
    level_high_sq <= 15'(level_high * level_high);
    level_cross <= level_high * level_low;
    level_low_sq <= level_low * level_low;
  end

  always_ff @(posedge clk) begin
    energy <= {1'b0, level_high_sq, 16'd0} + {7'd0, level_cross, 9'd0} + 32'(level_low_sq);
  end

  // SATURATING SUM
  logic [43:0] sum_run;
  logic [44:0] sum_new;
  logic [43:0] sum_sat;

  assign sum_new = 45'(sum_run) + 45'(energy);
  assign sum_sat = sum_new[44] ? {44{1'b1}} : sum_new[43:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_run <= '0;
    end else if (valid[3]) begin
      sum_run <= last[3] ? 44'd0 : sum_sat;
    end
  end

  // RESULT
  logic final_valid;

  assign final_valid = valid[3] && last[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= '0;
      result_sharpness <= '0;
      result_peak <= '0;
    end else begin
      result_valid <= final_valid;
      if (final_valid) begin
        result_pass <= pass[3];
        result_sharpness <= sum_sat;
        result_peak <= peak[2];
      end
    end
  end

  // BEST PASS
  // A tie keeps the lower pass number, whatever order the passes come in.
  logic best_held;
  logic better;

  assign better = !best_held || best_clear || (sum_sat > best_sharpness) ||
                  (sum_sat == best_sharpness && pass[3] < best_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_held <= 1'b0;
      best_pass <= '0;
      best_sharpness <= '0;
      best_peak <= '0;
    end else if (final_valid && better) begin
      best_held <= 1'b1;
      best_pass <= pass[3];
      best_sharpness <= sum_sat;
      best_peak <= peak[2];
    end else if (best_clear) begin
      best_held <= 1'b0;
      best_pass <= '0;
      best_sharpness <= '0;
      best_peak <= '0;
    end
  end

endmodule
