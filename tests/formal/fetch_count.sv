  // SHADOW BEAT COUNT WITHOUT RESET
  logic [9:0] beat_count_m;
  logic       sweep_data_done_m;
  logic [9:0] scaled_index_m;
  logic [1:0] fill_group_m;
  logic [7:0] fill_addr_m;
  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      beat_count_m <= '0;
    end else if (beat_valid & sweeping) begin
      beat_count_m <= beat_count_m + 10'd1;
    end
    scaled_index_m <= beat_count_m;
    fill_group_m <= scaled_index_m[LOG2N:LOG2N-1];
    fill_addr_m <= {scaled_index_m[9:LOG2N+1], scaled_index_m[LOG2N-2:0]};
  end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_data_done_m <= 1'b0;
    end else if (sweep_begin) begin
      sweep_data_done_m <= 1'b0;
    end else if (beat_valid & sweeping) begin
      if (beat_count_m == 10'(BEATS - 1)) sweep_data_done_m <= 1'b1;
    end
  end

  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;
  always_comb if (!past_valid) assume (!rst_n);

  logic after_prepare;
  assign after_prepare = (state == SWEEP1) | (state == PEAK) | (state == EXPONENT) | (state == ROUNDING) |
                         (state == SWEEP2) | (state == FLUSH) | (state == DONE) | (state == HANDOVER);

  always_comb begin
    if (past_valid) begin
      assert (sweep_data_done_m == sweep_data_done);
      if (after_prepare) assert (beat_count_m == beat_count);
      if (scaled_valid) assert (scaled_index_m == scaled_index);
      if (fill_we) assert (fill_addr_m == fill_addr && fill_group_m == fill_group);
    end
  end
