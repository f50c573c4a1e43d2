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
  // Each square is cut at bit 8 of one factor: I^2 = I x I[14:8] x 256 + I x I[7:0].
  logic signed [22:0] i_low;
  logic signed [21:0] i_high;
  logic signed [22:0] q_low;
  logic signed [21:0] q_high;
  logic [14:0]        mag_i;
  logic [14:0]        mag_q;
  logic [14:0]        mag_1;

  assign mag_i = in_i[14] ? 15'(-in_i) : 15'(in_i);
  assign mag_q = in_q[14] ? 15'(-in_q) : 15'(in_q);

  always_ff @(posedge clk) begin
    i_low <= in_i * signed'({1'b0, in_i[7:0]});
    i_high <= in_i * signed'(in_i[14:8]);
    q_low <= in_q * signed'({1'b0, in_q[7:0]});
    q_high <= in_q * signed'(in_q[14:8]);
    mag_1 <= (mag_i > mag_q) ? mag_i : mag_q;
  end

  // ROUNDED POWER
  logic [29:0] power;
  logic [15:0] level_2;
  logic        unused_power;

  assign power = 30'({i_high, 8'd0}) + 30'(i_low) + 30'({q_high, 8'd0}) + 30'(q_low) + 30'd8192;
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
  logic [23:0] level_low;
  logic [23:0] level_high;
  logic [31:0] energy;

  always_ff @(posedge clk) begin
    level_low <= level_2 * level_2[7:0];
    level_high <= level_2 * level_2[15:8];
  end

  always_ff @(posedge clk) begin
    energy <= {level_high, 8'd0} + 32'(level_low);
  end

  // SATURATING SUM
  logic [43:0] sum_run;
  logic [44:0] sum_new;
  logic [43:0] sum_sat;
  logic        final_valid;
  logic [4:0]  final_pass;
  logic [43:0] final_sharpness;
  logic [14:0] final_peak;

  assign sum_new = 45'(sum_run) + 45'(energy);
  assign sum_sat = sum_new[44] ? {44{1'b1}} : sum_new[43:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_run <= '0;
      final_valid <= 1'b0;
    end else begin
      final_valid <= valid[3] & last[3];
      if (valid[3]) begin
        sum_run <= last[3] ? 44'd0 : sum_sat;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3] && last[3]) begin
      final_pass <= pass[3];
      final_sharpness <= sum_sat;
      final_peak <= peak[2];
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_pass <= '0;
      result_sharpness <= '0;
      result_peak <= '0;
    end else begin
      result_valid <= final_valid;
      if (final_valid) begin
        result_pass <= final_pass;
        result_sharpness <= final_sharpness;
        result_peak <= final_peak;
      end
    end
  end

  // BEST PASS
  // A tie keeps the lower pass number, whatever order the passes come in.
  logic best_held;
  logic better;

  assign better = !best_held || (best_clear) || (final_sharpness > best_sharpness) ||
                  (final_sharpness == best_sharpness && final_pass < best_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_held <= 1'b0;
      best_pass <= '0;
      best_sharpness <= '0;
      best_peak <= '0;
    end else if (final_valid && better) begin
      best_held <= 1'b1;
      best_pass <= final_pass;
      best_sharpness <= final_sharpness;
      best_peak <= final_peak;
    end else if (best_clear) begin
      best_held <= 1'b0;
      best_pass <= '0;
      best_sharpness <= '0;
      best_peak <= '0;
    end
  end

endmodule
