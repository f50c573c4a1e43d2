// Lag-one correlator and Doppler centroid with its derived scalings.
module mtr_corr #(
  parameter int LOG2N = mtr_pkg::LOG2N
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               finish,
  input  logic [15:0]        walk_dc_scale,
  input  logic [15:0]        vel_scale,
  input  logic [15:0]        offset_scale,
  input  logic [15:0]        hit_line,
  output logic               result_valid,
  output logic [15:0]        angle,
  output logic [7:0]         centroid_bin,
  output logic [15:0]        walk_dc,
  output logic [15:0]        velocity,
  output logic [15:0]        azimuth_offset,
  output logic [15:0]        relocated_line
);

  // SAMPLE PAIRS
  // A sample is kept with I + Q and I - Q, which the products below reuse one
  // sample later.
  logic signed [11:0] now_i;
  logic signed [11:0] now_q;
  logic signed [12:0] now_sum;
  logic signed [12:0] last_sum;
  logic signed [12:0] last_difference;
  logic signed [11:0] last_i;
  logic               pair_valid;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      now_i <= in_i;
      now_q <= in_q;
      now_sum <= 13'(in_i) + 13'(in_q);
      last_i <= now_i;
      last_sum <= now_sum;
      last_difference <= 13'(now_i) - 13'(now_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid && !in_first;
    end
  end

  // PARTIAL PRODUCTS
  // x[n] conj(x[n-1]) takes three products: k1 = Ip (I + Q), and then
  // C_I term = k1 - Q (Ip - Qp) and C_Q term = k1 - I (Ip + Qp). The
  // twelve-bit factor of each is split into a signed upper and an unsigned
  // lower half of six bits.
  localparam int PART_W = 21;

  logic signed [PART_W-1:0] sum_now;
  logic signed [PART_W-1:0] sum_last;
  logic signed [PART_W-1:0] difference_last;
  logic signed [PART_W-1:0] last_i_high;
  logic signed [PART_W-1:0] last_i_low;
  logic signed [PART_W-1:0] now_i_high;
  logic signed [PART_W-1:0] now_i_low;
  logic signed [PART_W-1:0] now_q_high;
  logic signed [PART_W-1:0] now_q_low;
  logic signed [PART_W-1:0] k1_high;
  logic signed [PART_W-1:0] k1_low;
  logic signed [PART_W-1:0] real_high;
  logic signed [PART_W-1:0] real_low;
  logic signed [PART_W-1:0] imag_high;
  logic signed [PART_W-1:0] imag_low;
  logic                     part_valid;

  assign sum_now = PART_W'(now_sum);
  assign sum_last = PART_W'(last_sum);
  assign difference_last = PART_W'(last_difference);
  assign last_i_high = PART_W'(signed'(last_i[11:6]));
  assign last_i_low = PART_W'(last_i[5:0]);
  assign now_i_high = PART_W'(signed'(now_i[11:6]));
  assign now_i_low = PART_W'(now_i[5:0]);
  assign now_q_high = PART_W'(signed'(now_q[11:6]));
  assign now_q_low = PART_W'(now_q[5:0]);
  assign k1_high = sum_now * last_i_high;
  assign k1_low = sum_now * last_i_low;

  always_ff @(posedge clk) begin
    real_high <= k1_high - difference_last * now_q_high;
    real_low <= k1_low - difference_last * now_q_low;
    imag_high <= k1_high - sum_last * now_i_high;
    imag_low <= k1_low - sum_last * now_i_low;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= pair_valid;
    end
  end

  // ACCUMULATION
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (clear) begin
      sum_i <= '0;
      sum_q <= '0;
    end else if (part_valid) begin
      sum_i <= sum_i + (36'(real_high) <<< 6) + 36'(real_low);
      sum_q <= sum_q + (36'(imag_high) <<< 6) + 36'(imag_low);
    end
  end

  // CENTROID ANGLE
  // Start after the last pair has reached the sums, three cycles behind its sample.
  logic [2:0]  finish_delay;
  logic        cordic_done;
  logic [15:0] cordic_angle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_delay <= '0;
    end else begin
      finish_delay <= {finish_delay[1:0], finish};
    end
  end

  mtr_cordic u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (finish_delay[2]),
    .x_in  (sum_i),
    .y_in  (sum_q),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // SCALINGS
  // One multiplier takes theta times each scale in turn, four bits of the
  // scale a cycle from the top, the first digit signed.
  logic               busy;
  logic [1:0]         which;              // walk, velocity, offset
  logic [1:0]         digit;
  logic [15:0]        scale_next;
  logic [15:0]        scale;
  logic signed [4:0]  digit_value;
  logic signed [31:0] product;
  logic signed [31:0] product_next;
  logic               product_done;
  logic               relocate;

  assign scale_next = (which == 2'd0) ? vel_scale : offset_scale;
  assign digit_value = (digit == 2'd3) ? 5'(signed'(scale[15:12])) : signed'({1'b0, scale[15:12]});
  assign product_next = ((digit == 2'd3) ? '0 : (product <<< 4))
                      + 32'(signed'(angle)) * 32'(digit_value);
  assign product_done = busy && (digit == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      which <= '0;
      digit <= '0;
      product <= '0;
      scale <= '0;
      relocate <= 1'b0;
      result_valid <= 1'b0;
      angle <= '0;
      centroid_bin <= '0;
      walk_dc <= '0;
      velocity <= '0;
      azimuth_offset <= '0;
      relocated_line <= '0;
    end else begin
      relocate <= product_done && (which == 2'd2);
      result_valid <= relocate;
      if (cordic_done) begin
        angle <= cordic_angle;
        centroid_bin <= 8'((cordic_angle + 16'(1 << (15 - LOG2N))) >> (16 - LOG2N));
        busy <= 1'b1;
        which <= 2'd0;
        digit <= 2'd3;
        scale <= walk_dc_scale;
      end else if (busy) begin
        product <= product_next;
        digit <= digit - 1'b1;
        scale <= scale << 4;
        if (product_done) begin
          which <= which + 1'b1;
          busy <= (which != 2'd2);
          scale <= scale_next;
        end
      end
      if (product_done && (which == 2'd0)) begin
        walk_dc <= 16'(product_next >>> 16);
      end
      if (product_done && (which == 2'd1)) begin
        velocity <= 16'(product_next >>> 16);
      end
      if (product_done && (which == 2'd2)) begin
        azimuth_offset <= 16'(product_next >>> 16);
      end
      if (relocate) begin
        relocated_line <= hit_line + azimuth_offset;
      end
    end
  end

endmodule
