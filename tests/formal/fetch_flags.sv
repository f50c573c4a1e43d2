  // SHADOW FLAGS CLEARED IN IDLE
  logic axi_error_m;
  logic input_saturated_m;
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      axi_error_m <= 1'b0;
      input_saturated_m <= 1'b0;
    end else begin
      if (beat_valid & sweeping & ~sweep_data_done & beat_error) begin
        axi_error_m <= 1'b1;
      end
      if (scaled_valid & (clamped[0][12] | clamped[1][12] | clamped[2][12] | clamped[3][12])) begin
        input_saturated_m <= 1'b1;
      end
    end
  end

  logic past_valid = 1'b0;
  always_ff @(posedge clk) past_valid <= 1'b1;
  always_comb if (!past_valid) assume (!rst_n);

  always_comb begin
    if (past_valid) begin
      assert (!fill_done || state == HANDOVER);
      if (state != IDLE && state != CLAMP) begin
        assert (axi_error_m == axi_error);
        assert (input_saturated_m == input_saturated);
      end
      if (fill_done) begin
        assert (axi_error_m == axi_error && input_saturated_m == input_saturated);
      end
    end
  end
