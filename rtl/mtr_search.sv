// Pass sequencer of the refocus search: bank ownership, addresses, candidates and report.
module mtr_search #(
  parameter int SIDE_W = 9
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // FETCH
  input  logic                             fill_we,
  input  logic                             fill_bank,
  input  logic [1:0]                       fill_group,
  input  logic [7:0]                       fill_addr,
  input  logic [47:0]                      fill_data,
  input  logic                             fill_done,
  input  mtr_pkg::target_t                 fill_target,
  output logic [1:0]                       bank_free,

  // CHIP PAIRS
  output logic                             chip0_ram0_en,
  output logic                             chip0_ram0_we,
  output logic [7:0]                       chip0_ram0_addr,
  output logic [47:0]                      chip0_ram0_wdata,
  output logic [47:0]                      chip0_ram0_wmask,
  output logic                             chip0_ram1_en,
  output logic                             chip0_ram1_we,
  output logic [7:0]                       chip0_ram1_addr,
  output logic [47:0]                      chip0_ram1_wdata,
  output logic [47:0]                      chip0_ram1_wmask,
  output logic                             chip0_rd_sel,
  output logic                             chip0_rd_half,
  input  logic [23:0]                      chip0_rd_sample,
  output logic                             chip1_ram0_en,
  output logic                             chip1_ram0_we,
  output logic [7:0]                       chip1_ram0_addr,
  output logic [47:0]                      chip1_ram0_wdata,
  output logic [47:0]                      chip1_ram0_wmask,
  output logic                             chip1_ram1_en,
  output logic                             chip1_ram1_we,
  output logic [7:0]                       chip1_ram1_addr,
  output logic [47:0]                      chip1_ram1_wdata,
  output logic [47:0]                      chip1_ram1_wmask,
  output logic                             chip1_rd_sel,
  output logic                             chip1_rd_half,
  input  logic [23:0]                      chip1_rd_sample,
  output logic                             chip2_ram0_en,
  output logic                             chip2_ram0_we,
  output logic [7:0]                       chip2_ram0_addr,
  output logic [47:0]                      chip2_ram0_wdata,
  output logic [47:0]                      chip2_ram0_wmask,
  output logic                             chip2_ram1_en,
  output logic                             chip2_ram1_we,
  output logic [7:0]                       chip2_ram1_addr,
  output logic [47:0]                      chip2_ram1_wdata,
  output logic [47:0]                      chip2_ram1_wmask,
  output logic                             chip2_rd_sel,
  output logic                             chip2_rd_half,
  input  logic [23:0]                      chip2_rd_sample,
  output logic                             chip3_ram0_en,
  output logic                             chip3_ram0_we,
  output logic [7:0]                       chip3_ram0_addr,
  output logic [47:0]                      chip3_ram0_wdata,
  output logic [47:0]                      chip3_ram0_wmask,
  output logic                             chip3_ram1_en,
  output logic                             chip3_ram1_we,
  output logic [7:0]                       chip3_ram1_addr,
  output logic [47:0]                      chip3_ram1_wdata,
  output logic [47:0]                      chip3_ram1_wmask,
  output logic                             chip3_rd_sel,
  output logic                             chip3_rd_half,
  input  logic [23:0]                      chip3_rd_sample,

  // OUTPUT BANK WRITE SIDE AND DRAIN
  output logic                             out0_en,
  output logic                             out0_we,
  output logic [7:0]                       out0_addr,
  output logic [47:0]                      out0_wdata,
  output logic [47:0]                      out0_wmask,
  output logic                             out1_en,
  output logic                             out1_we,
  output logic [7:0]                       out1_addr,
  output logic [47:0]                      out1_wdata,
  output logic [47:0]                      out1_wmask,
  output logic                             out2_en,
  output logic                             out2_we,
  output logic [7:0]                       out2_addr,
  output logic [47:0]                      out2_wdata,
  output logic [47:0]                      out2_wmask,
  output logic                             out3_en,
  output logic                             out3_we,
  output logic [7:0]                       out3_addr,
  output logic [47:0]                      out3_wdata,
  output logic [47:0]                      out3_wmask,
  input  logic                             out_free,
  output logic                             result_valid,
  output mtr_pkg::result_t                 result,

  // TRANSFORM
  output logic                             fft_in_valid,
  output logic                             fft_in_first,
  output logic                             fft_in_inverse,
  output logic [7:0]                       fft_in_tag,
  output logic signed [11:0]               fft_in_i,
  output logic signed [11:0]               fft_in_q,
  input  logic                             fft_out_valid,
  input  logic                             fft_out_first,
  input  logic                             fft_out_inverse,
  input  logic [7:0]                       fft_out_tag,
  input  logic signed [14:0]               fft_out_i,
  input  logic signed [14:0]               fft_out_q,
  input  logic                             fft_out_sat,

  // INTERPOLATOR
  output logic                             interp_ks_valid,
  output logic signed [mtr_pkg::LOG2N-1:0] interp_ks,
  output logic signed [15:0]               interp_walk,
  input  logic                             interp_shift_valid,
  input  logic signed [mtr_pkg::LOG2N+3:0] interp_shift_m,
  input  logic [5:0]                       interp_shift_f,
  output logic                             interp_in_valid,
  output logic [5:0]                       interp_in_f,
  output logic signed [11:0]               interp_in_a_i,
  output logic signed [11:0]               interp_in_a_q,
  output logic signed [11:0]               interp_in_b_i,
  output logic signed [11:0]               interp_in_b_q,
  output logic [SIDE_W-1:0]                interp_in_side,
  input  logic                             interp_out_valid,
  input  logic signed [11:0]               interp_out_i,
  input  logic signed [11:0]               interp_out_q,
  input  logic [SIDE_W-1:0]                interp_out_side,

  // PHASE ROTATION
  output logic                             phase_issue_valid,
  output logic signed [mtr_pkg::LOG2N-1:0] phase_issue_ks,
  output logic [31:0]                      phase_issue_rate,
  output logic                             phase_in_valid,
  output logic signed [11:0]               phase_in_i,
  output logic signed [11:0]               phase_in_q,
  output logic [SIDE_W-1:0]                phase_in_side,
  input  logic                             phase_out_valid,
  input  logic signed [11:0]               phase_out_i,
  input  logic signed [11:0]               phase_out_q,
  input  logic                             phase_out_sat,
  input  logic [SIDE_W-1:0]                phase_out_side,

  // SHARPNESS
  output logic                             sharp_in_valid,
  output logic                             sharp_in_last,
  output logic [4:0]                       sharp_in_pass,
  output logic signed [14:0]               sharp_in_i,
  output logic signed [14:0]               sharp_in_q,
  output logic                             sharp_best_clear,
  input  logic                             sharp_result_valid,
  input  logic [4:0]                       sharp_result_pass,
  input  logic [43:0]                      sharp_result_sharpness,
  input  logic [14:0]                      sharp_result_peak,
  input  logic [4:0]                       sharp_best_pass,
  input  logic [43:0]                      sharp_best_sharpness,
  input  logic [14:0]                      sharp_best_peak,

  // CORRELATOR
  output logic                             corr_clear,
  output logic                             corr_in_valid,
  output logic                             corr_in_first,
  output logic signed [11:0]               corr_in_i,
  output logic signed [11:0]               corr_in_q,
  output logic                             corr_finish,
  output logic [15:0]                      corr_walk_dc_scale,
  output logic [15:0]                      corr_vel_scale,
  output logic [15:0]                      corr_offset_scale,
  output logic [15:0]                      corr_hit_line,
  input  logic                             corr_result_valid,
  input  logic [15:0]                      corr_angle,
  input  logic [7:0]                       corr_centroid_bin,
  input  logic [15:0]                      corr_walk_dc,
  input  logic [15:0]                      corr_velocity,
  input  logic [15:0]                      corr_azimuth_offset,
  input  logic [15:0]                      corr_relocated_line,

  // STATUS
  output logic                             idle,
  output logic                             busy
);

  localparam int LOG2N = mtr_pkg::LOG2N;
  localparam int N = mtr_pkg::N;
  localparam int R = mtr_pkg::R;
  localparam int LOG2R = mtr_pkg::LOG2R;
  localparam int SHIFT_W = LOG2N + 4;        // walk shift m, signed
  localparam int BIN_W = SHIFT_W + 1;        // a = r + m, signed
  // Pass 1 samples reach the transform seven cycles sooner after their read than those of a
  // search pass, so a pass 1 that follows pass 18 starts eight slots after its last slot.
  localparam int FORWARD_GAP = 6;

  typedef enum logic [2:0] {
    IDLE,
    FORWARD,
    CENTROID,
    COARSE,
    PICK_FINE,
    FINE,
    PICK_FINAL,
    FINAL
  } stage_t;

  // Per-target fields kept with a chip bank from fill to report.
  typedef struct packed {
    logic [31:0]       rate_centre;
    logic [31:0]       rate_step;
    logic [15:0]       walk_gain;
    logic [15:0]       walk_dc_scale;
    logic [15:0]       vel_scale;
    logic [15:0]       offset_scale;
    logic [15:0]       hit_line;
    logic [15:0]       tag;
    logic [15:0]       range_origin;
    logic [15:0]       azimuth_origin;
    logic [7:0]        commit_count;
    logic signed [7:0] chip_exponent;
    logic              axi_error;
    logic              geometry_error;
    logic              input_saturated;
  } record_t;

  // A read slot on its way from the request to the transform.
  typedef struct packed {
    logic             valid;
    logic             inverse;
    logic             final_pass;
    logic             first;                 // k = 0, the start of a frame
    logic             last;                  // last slot of the pass
    logic [LOG2R-1:0] bin;
    logic [5:0]       frac;
    logic             a_inside;
    logic             b_inside;
    logic [1:0]       a_group;
  } flight_t;

  function automatic logic [7:0] frame_tag(input logic final_pass, input logic [LOG2R-1:0] bin);
    return {final_pass, 7'(bin)};
  endfunction

  function automatic logic [12:0] clamp_12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return {1'b1, 12'h7ff};
    end else if (value < -15'sd2048) begin
      return {1'b1, 12'h800};
    end
    return {1'b0, value[11:0]};
  endfunction

  // TARGET RECORDS
  record_t record [2];
  record_t current;                          // the target in the slot generator
  record_t reported;                         // the target of the pending report
  logic    target_bank;
  logic    result_bank;

  always_ff @(posedge clk) begin
    if (fill_done) begin
      record[fill_bank] <= '{
        rate_centre:     fill_target.cfg.rate_centre,
        rate_step:       fill_target.cfg.rate_step,
        walk_gain:       fill_target.cfg.walk_gain,
        walk_dc_scale:   fill_target.cfg.walk_dc_scale,
        vel_scale:       fill_target.cfg.vel_scale,
        offset_scale:    fill_target.cfg.offset_scale,
        hit_line:        fill_target.hit_line,
        tag:             fill_target.tag,
        range_origin:    fill_target.range_origin,
        azimuth_origin:  fill_target.azimuth_origin,
        commit_count:    fill_target.cfg.commit_count,
        chip_exponent:   fill_target.chip_exponent,
        axi_error:       fill_target.axi_error,
        geometry_error:  fill_target.geometry_error,
        input_saturated: fill_target.input_saturated
      };
    end
  end

  assign current = record[target_bank];
  assign reported = record[result_bank];

  logic unused_fill_target;
  assign unused_fill_target = ^{fill_target.cfg.scene_base, fill_target.cfg.scene_stride,
                                fill_target.cfg.scene_bins, fill_target.cfg.scene_lines};

  // BANK OWNERSHIP
  // full: filled and not yet freed; waiting: filled and not yet started.
  logic [1:0] full;
  logic [1:0] waiting;
  logic       older;                         // the bank filled first while both wait
  logic [1:0] owned;
  logic       start_target;
  logic       start_bank;
  logic       free_bank;                     // pass 18 issues its last read

  assign owned = full & ~waiting;
  assign bank_free = ~full;
  assign start_bank = (waiting == 2'b11) ? older : waiting[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full <= '0;
      waiting <= '0;
      older <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (fill_done && fill_bank == 1'(b)) begin
          full[b] <= 1'b1;
          waiting[b] <= 1'b1;
        end else begin
          if (free_bank && target_bank == 1'(b)) begin
            full[b] <= 1'b0;
          end
          if (start_target && start_bank == 1'(b)) begin
            waiting[b] <= 1'b0;
          end
        end
      end
      if (fill_done && !waiting[~fill_bank]) begin
        older <= fill_bank;
      end
      assert (!(fill_done && full[fill_bank]));
      assert (!(fill_we && owned[fill_bank]));
    end
  end

  // CENTROID
  logic [15:0]      centroid_angle;
  logic [7:0]       centroid_bin;
  logic [15:0]      walk_dc;
  logic [15:0]      velocity;
  logic [15:0]      azimuth_offset;
  logic [15:0]      relocated_line;
  logic             centroid_known;

  always_ff @(posedge clk) begin
    if (corr_result_valid) begin
      centroid_angle <= corr_angle;
      centroid_bin <= corr_centroid_bin;
      walk_dc <= corr_walk_dc;
      velocity <= corr_velocity;
      azimuth_offset <= corr_azimuth_offset;
      relocated_line <= corr_relocated_line;
    end
  end

  assign corr_walk_dc_scale = current.walk_dc_scale;
  assign corr_vel_scale = current.vel_scale;
  assign corr_offset_scale = current.offset_scale;
  assign corr_hit_line = current.hit_line;

  // SCHEDULE AND SLOT GENERATOR
  stage_t           stage;
  logic             slot_valid;
  logic [4:0]       slot_pass;
  logic [LOG2R-1:0] slot_bin;
  logic [LOG2N-1:0] slot_freq;
  logic             slot_first;              // first slot of the pass
  logic             slot_end;                // last slot of the pass
  logic [2:0]       gap;
  logic             forward_written;
  logic             coarse_known;
  logic             best_known;
  logic             out_claimed;
  logic             result_pending;
  logic signed [6:0] coarse_offset;
  logic             cand_ready;
  logic             cand_start;
  logic signed [6:0] cand_offset;
  logic             start_pass;
  logic [4:0]       start_number;
  logic [2:0]       output_exponent;
  logic             forward_done;            // last pass 1 write, from the output side
  logic             final_done;              // last pass 18 write, from the output side
  logic             p3_first_slot;

  assign slot_first = slot_valid && slot_bin == '0 && slot_freq == '0;
  assign slot_end = slot_valid && slot_bin == LOG2R'(R - 1) && slot_freq == LOG2N'(N - 1);
  assign start_target = stage == IDLE && waiting != 2'b00 && gap == '0;

  function automatic logic signed [6:0] coarse_of(input logic [4:0] number);
    return 7'(16 * int'(number) - 88);
  endfunction

  function automatic logic signed [6:0] fine_of(input logic signed [6:0] coarse, input logic [4:0] number);
    return 7'(int'(coarse) + 2 * int'(number) - 27);
  endfunction

  always_comb begin
    start_pass = 1'b0;
    start_number = '0;
    unique case (stage)
      IDLE: begin
        start_pass = start_target;
        start_number = 5'd1;
      end
      CENTROID: begin
        start_pass = forward_written && centroid_known && cand_ready;
        start_number = 5'd2;
      end
      PICK_FINE: begin
        start_pass = coarse_known && cand_ready;
        start_number = 5'd10;
      end
      PICK_FINAL: begin
        start_pass = best_known && cand_ready && out_free && !out_claimed;
        start_number = 5'd18;
      end
      default: begin
        start_pass = slot_end && slot_pass != 5'd1 && slot_pass != 5'd9 &&
                     slot_pass != 5'd17 && slot_pass != 5'd18;
        start_number = slot_pass + 5'd1;
      end
    endcase
  end

  // Candidates: the next coarse or fine pass's offset is started once the current pass's
  // rate has been taken at its first request.
  always_comb begin
    cand_start = 1'b0;
    cand_offset = '0;
    if (stage == CENTROID && corr_result_valid) begin
      cand_start = 1'b1;
      cand_offset = coarse_of(5'd2);
    end else if (stage == PICK_FINE && sharp_result_valid && sharp_result_pass == 5'd9) begin
      cand_start = 1'b1;
      cand_offset = fine_of(coarse_of(sharp_best_pass), 5'd10);
    end else if (stage == PICK_FINAL && sharp_result_valid && sharp_result_pass == 5'd17) begin
      cand_start = 1'b1;
      cand_offset = (sharp_best_pass <= 5'd9) ? coarse_of(sharp_best_pass)
                                              : fine_of(coarse_offset, sharp_best_pass);
    end else if (p3_first_slot && slot_pass >= 5'd2 && slot_pass <= 5'd8) begin
      cand_start = 1'b1;
      cand_offset = coarse_of(slot_pass + 5'd1);
    end else if (p3_first_slot && slot_pass >= 5'd10 && slot_pass <= 5'd16) begin
      cand_start = 1'b1;
      cand_offset = fine_of(coarse_offset, slot_pass + 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      slot_valid <= 1'b0;
      slot_pass <= '0;
      slot_bin <= '0;
      slot_freq <= '0;
      gap <= '0;
      target_bank <= 1'b0;
      result_bank <= 1'b0;
      forward_written <= 1'b0;
      centroid_known <= 1'b0;
      coarse_known <= 1'b0;
      best_known <= 1'b0;
      coarse_offset <= '0;
      output_exponent <= '0;
      result_pending <= 1'b0;
    end else begin
      if (gap != '0) begin
        gap <= gap - 3'd1;
      end

      // slot counters
      if (start_pass) begin
        slot_valid <= 1'b1;
        slot_pass <= start_number;
        slot_bin <= '0;
        slot_freq <= '0;
      end else if (slot_valid) begin
        slot_freq <= slot_freq + 1'b1;
        if (slot_freq == LOG2N'(N - 1)) begin
          slot_bin <= slot_bin + 1'b1;
        end
        if (slot_end) begin
          slot_valid <= 1'b0;
        end
      end

      // dependencies
      if (forward_done) begin
        forward_written <= 1'b1;
      end
      if (corr_result_valid) begin
        centroid_known <= 1'b1;
      end
      if (stage == PICK_FINE && sharp_result_valid && sharp_result_pass == 5'd9) begin
        coarse_known <= 1'b1;
        coarse_offset <= coarse_of(sharp_best_pass);
      end
      if (stage == PICK_FINAL && sharp_result_valid && sharp_result_pass == 5'd17) begin
        best_known <= 1'b1;
        output_exponent <= sharp_best_peak[14] ? 3'd4 :
                           sharp_best_peak[13] ? 3'd3 :
                           sharp_best_peak[12] ? 3'd2 :
                           sharp_best_peak[11] ? 3'd1 : 3'd0;
      end
      if (final_done) begin
        result_pending <= 1'b0;
      end

      unique case (stage)
        IDLE: begin
          if (start_target) begin
            stage <= FORWARD;
            target_bank <= start_bank;
            forward_written <= 1'b0;
            centroid_known <= 1'b0;
            coarse_known <= 1'b0;
            best_known <= 1'b0;
          end
        end
        FORWARD: begin
          if (slot_end) begin
            stage <= CENTROID;
          end
        end
        CENTROID: begin
          if (start_pass) begin
            stage <= COARSE;
          end
        end
        COARSE: begin
          if (slot_end && slot_pass == 5'd9) begin
            stage <= PICK_FINE;
          end
        end
        PICK_FINE: begin
          if (start_pass) begin
            stage <= FINE;
          end
        end
        FINE: begin
          if (slot_end && slot_pass == 5'd17) begin
            stage <= PICK_FINAL;
          end
        end
        PICK_FINAL: begin
          if (start_pass) begin
            stage <= FINAL;
            result_bank <= target_bank;
            result_pending <= 1'b1;
          end
        end
        default: begin
          if (slot_end) begin
            stage <= IDLE;
            gap <= 3'(FORWARD_GAP);
          end
        end
      endcase

      // A back-to-back pass must find its candidate ready.
      if (slot_end && start_pass && start_number != 5'd1) begin
        assert (cand_ready);
      end
    end
  end

  assign corr_clear = start_target;
  assign sharp_best_clear = stage == CENTROID && start_pass;

  // CANDIDATE RATE AND WALK
  // p = RATE_CENTRE + (u RATE_STEP >>> 4) and w = sat_16(walk_dc + WALK_GAIN u), with
  // both products formed one bit of u a cycle, most significant first. p and w are
  // registered in the idle eighth step, ahead of cand_ready.
  logic               cand_busy;
  logic [2:0]         cand_step;
  logic [6:0]         cand_bits;
  logic signed [38:0] rate_sum;
  logic signed [22:0] walk_sum;
  logic signed [38:0] rate_term;
  logic signed [22:0] walk_term;
  logic [31:0]        cand_rate;             // valid while cand_ready
  logic signed [15:0] cand_walk;
  logic signed [23:0] walk_total;
  logic               unused_rate_sum;

  // The sums start from zero, so the sign bit's step is a negation alone.
  assign rate_term = cand_bits[6] ? 39'(signed'(current.rate_step)) : 39'sd0;
  assign walk_term = cand_bits[6] ? 23'(signed'(current.walk_gain)) : 23'sd0;
  assign walk_total = 24'(signed'(walk_dc)) + 24'(walk_sum);
  assign unused_rate_sum = ^{rate_sum[38:36], rate_sum[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_busy <= 1'b0;
      cand_ready <= 1'b0;
      cand_step <= '0;
    end else if (cand_start) begin
      cand_busy <= 1'b1;
      cand_ready <= 1'b0;
      cand_step <= '0;
    end else if (cand_busy) begin
      cand_step <= cand_step + 3'd1;
      if (cand_step == 3'd7) begin
        cand_busy <= 1'b0;
        cand_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_start) begin
      cand_bits <= cand_offset;
      rate_sum <= '0;
      walk_sum <= '0;
    end else if (cand_busy) begin
      if (cand_step != 3'd7) begin
        cand_bits <= {cand_bits[5:0], 1'b0};
        rate_sum <= (cand_step == 3'd0) ? -rate_term : (rate_sum <<< 1) + rate_term;
        walk_sum <= (cand_step == 3'd0) ? -walk_term : (walk_sum <<< 1) + walk_term;
      end else begin
        cand_rate <= current.rate_centre + rate_sum[35:4];
        cand_walk <= (walk_total > 24'sd32767) ? 16'sh7fff :
                     (walk_total < -24'sd32768) ? -16'sh8000 : walk_total[15:0];
      end
    end
  end

  // REQUEST PIPELINE
  // P1 presents k_s to the walk shift, P2 receives m and f, P3 holds the read request.
  logic                    p1_valid;
  logic                    p1_inverse;
  logic                    p1_final;
  logic                    p1_first_slot;
  logic                    p1_last;
  logic [LOG2R-1:0]        p1_bin;
  logic [LOG2N-1:0]        p1_freq;
  logic signed [LOG2N-1:0] p1_ks;
  logic                    p2_valid;
  logic                    p2_inverse;
  logic                    p2_final;
  logic                    p2_first_slot;
  logic                    p2_last;
  logic [LOG2R-1:0]        p2_bin;
  logic [LOG2N-1:0]        p2_freq;
  logic signed [LOG2N-1:0] p2_ks;
  logic signed [15:0]      pass_walk;
  logic [31:0]             pass_rate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= slot_valid;
      p2_valid <= p1_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_inverse <= slot_pass != 5'd1;
    p1_final <= slot_pass == 5'd18;
    p1_first_slot <= slot_first;
    p1_last <= slot_end;
    p1_bin <= slot_bin;
    p1_freq <= slot_freq;
    p1_ks <= slot_freq - centroid_bin[LOG2N-1:0];
    p2_inverse <= p1_inverse;
    p2_final <= p1_final;
    p2_first_slot <= p1_first_slot;
    p2_last <= p1_last;
    p2_bin <= p1_bin;
    p2_freq <= p1_freq;
    p2_ks <= p1_ks;
    if (slot_first) begin
      pass_walk <= cand_walk;
    end
    if (p2_valid && p2_first_slot && p2_inverse) begin
      pass_rate <= cand_rate;
    end
  end

  assign interp_ks_valid = p1_valid && p1_inverse;
  assign interp_ks = p1_ks;
  assign interp_walk = pass_walk;

  // Adjacent bins a and b = a + 1 sit in different groups, so both are read at once.
  logic signed [BIN_W-1:0] bin_a;
  logic signed [BIN_W-1:0] bin_b;
  logic                    a_inside;
  logic                    b_inside;
  logic [7:0]              addr_a;
  logic [7:0]              addr_b;

  assign bin_a = p2_inverse ? BIN_W'(p2_bin) + BIN_W'(interp_shift_m) : BIN_W'(p2_bin);
  assign bin_b = bin_a + 1'b1;
  assign a_inside = bin_a >= 0 && bin_a < BIN_W'(R);
  assign b_inside = p2_inverse && bin_b >= 0 && bin_b < BIN_W'(R);
  assign addr_a = {bin_a[LOG2R-1:2], p2_freq[LOG2N-1:1]};
  assign addr_b = {bin_b[LOG2R-1:2], p2_freq[LOG2N-1:1]};

  logic [3:0]              read_en;
  logic [7:0]              read_addr [4];
  logic                    read_half;
  logic signed [LOG2N-1:0] p3_ks;
  flight_t                 flight [4];       // P3 to P6

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        read_en[g] <= p2_valid && ((a_inside && bin_a[1:0] == 2'(g)) || (b_inside && bin_b[1:0] == 2'(g)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      read_addr[g] <= (bin_a[1:0] == 2'(g)) ? addr_a : addr_b;
    end
    read_half <= p2_freq[0];
    p3_ks <= p2_ks;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight[0] <= '0;
      flight[1] <= '0;
      flight[2] <= '0;
      flight[3] <= '0;
    end else begin
      flight[0] <= '{
        valid:      p2_valid,
        inverse:    p2_inverse,
        final_pass: p2_final,
        first:      p2_freq == '0,
        last:       p2_last,
        bin:        p2_bin,
        frac:       interp_shift_f,
        a_inside:   a_inside,
        b_inside:   b_inside,
        a_group:    bin_a[1:0]
      };
      flight[1] <= flight[0];
      flight[2] <= flight[1];
      flight[3] <= flight[2];
    end
  end

  assign p3_first_slot = flight[0].valid && flight[0].first && flight[0].bin == '0;
  assign free_bank = flight[0].valid && flight[0].last && flight[0].final_pass;

  assign phase_issue_valid = flight[0].valid && flight[0].inverse;
  assign phase_issue_ks = p3_ks;
  assign phase_issue_rate = pass_rate;

  // READ DATA
  logic [23:0]        sample [4];
  logic [23:0]        sample_a;
  logic [23:0]        sample_b;
  flight_t            arrive;
  logic               forward_in;

  assign sample[0] = chip0_rd_sample;
  assign sample[1] = chip1_rd_sample;
  assign sample[2] = chip2_rd_sample;
  assign sample[3] = chip3_rd_sample;
  assign arrive = flight[3];
  assign sample_a = arrive.a_inside ? sample[arrive.a_group] : 24'd0;
  assign sample_b = arrive.b_inside ? sample[arrive.a_group + 2'd1] : 24'd0;
  assign forward_in = arrive.valid && !arrive.inverse;

  assign interp_in_valid = arrive.valid && arrive.inverse;
  assign interp_in_f = arrive.frac;
  assign interp_in_a_i = sample_a[11:0];
  assign interp_in_a_q = sample_a[23:12];
  assign interp_in_b_i = sample_b[11:0];
  assign interp_in_b_q = sample_b[23:12];
  assign interp_in_side = SIDE_W'({arrive.first, frame_tag(arrive.final_pass, arrive.bin)});

  assign phase_in_valid = interp_out_valid;
  assign phase_in_i = interp_out_i;
  assign phase_in_q = interp_out_q;
  assign phase_in_side = interp_out_side;

  assign corr_in_valid = forward_in;
  assign corr_in_first = arrive.first;
  assign corr_in_i = sample_a[11:0];
  assign corr_in_q = sample_a[23:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_finish <= 1'b0;
    end else begin
      corr_finish <= forward_in && arrive.last;
    end
  end

  // TRANSFORM INPUT
  assign fft_in_valid = forward_in || phase_out_valid;
  assign fft_in_first = forward_in ? arrive.first : phase_out_side[8];
  assign fft_in_inverse = !forward_in;
  assign fft_in_tag = forward_in ? frame_tag(1'b0, arrive.bin) : phase_out_side[7:0];
  assign fft_in_i = forward_in ? sample_a[11:0] : phase_out_i;
  assign fft_in_q = forward_in ? sample_a[23:12] : phase_out_q;

  // TRANSFORM OUTPUT
  logic [LOG2N-1:0] out_pos;
  logic [LOG2N-1:0] next_pos;
  logic [LOG2N-1:0] out_rev;
  logic [LOG2R-1:0] out_bin;
  logic             out_final;
  logic             out_last;
  logic [4:0]       out_pass;
  logic [4:0]       pass_now;
  logic             forward_out;
  logic             search_out;
  logic             final_out;
  logic [12:0]      forward_i;
  logic [12:0]      forward_q;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic [12:0]      final_i;
  logic [12:0]      final_q;

  assign out_pos = fft_out_first ? '0 : next_pos;
  assign out_bin = fft_out_tag[LOG2R-1:0];
  assign out_final = fft_out_tag[7];
  assign out_last = out_bin == LOG2R'(R - 1) && out_pos == LOG2N'(N - 1);
  assign forward_out = fft_out_valid && !fft_out_inverse;
  assign search_out = fft_out_valid && fft_out_inverse && !out_final;
  assign final_out = fft_out_valid && fft_out_inverse && out_final;

  always_comb begin
    for (int i = 0; i < LOG2N; i++) begin
      out_rev[i] = out_pos[LOG2N-1-i];
    end
  end

  always_comb begin
    pass_now = out_pass;
    if (fft_out_first && out_bin == '0) begin
      pass_now = !fft_out_inverse ? 5'd1 : out_final ? 5'd18 : out_pass + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pos <= '0;
      out_pass <= '0;
    end else if (fft_out_valid) begin
      next_pos <= out_pos + 1'b1;
      out_pass <= pass_now;
    end
  end

  assign sharp_in_valid = search_out;
  assign sharp_in_last = search_out && out_last;
  assign sharp_in_pass = pass_now;
  assign sharp_in_i = fft_out_i;
  assign sharp_in_q = fft_out_q;

  assign forward_i = clamp_12(fft_out_i);
  assign forward_q = clamp_12(fft_out_q);
  assign scaled_i = fft_out_i >>> output_exponent;
  assign scaled_q = fft_out_q >>> output_exponent;
  assign final_i = clamp_12(scaled_i);
  assign final_q = clamp_12(scaled_q);

  // BANK WRITES
  // Pass 1 writes position k of bin r to sample bitrev(k) of bin r in its chip bank, pass 18
  // the same place of the output bank, one half-word at a time. The two never overlap, so
  // they share the address and data registers.
  logic [3:0]  write_en;                     // chip bank, by group
  logic [3:0]  store_en;                     // output bank, by group
  logic [7:0]  write_addr;
  logic        write_upper;
  logic [23:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= '0;
      store_en <= '0;
      forward_done <= 1'b0;
      final_done <= 1'b0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        write_en[g] <= forward_out && out_bin[1:0] == 2'(g);
        store_en[g] <= final_out && out_bin[1:0] == 2'(g);
      end
      forward_done <= forward_out && out_last;
      final_done <= final_out && out_last;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= {out_bin[LOG2R-1:2], out_rev[LOG2N-1:1]};
    write_upper <= out_rev[0];
    write_data <= forward_out ? {forward_q[11:0], forward_i[11:0]} : {final_q[11:0], final_i[11:0]};
  end

  // CHIP PAIR PORTS
  logic [3:0]  pair_en [2];
  logic [3:0]  pair_we [2];
  logic [7:0]  pair_addr [2][4];
  logic [47:0] pair_wdata [2];
  logic [47:0] pair_wmask [2];
  logic [47:0] write_mask;

  assign write_mask = write_upper ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      pair_wdata[b] = owned[b] ? {write_data, write_data} : fill_data;
      pair_wmask[b] = owned[b] ? write_mask : {48{1'b1}};
      for (int g = 0; g < 4; g++) begin
        if (owned[b]) begin
          pair_en[b][g] = read_en[g] || write_en[g];
          pair_we[b][g] = write_en[g];
          pair_addr[b][g] = write_en[g] ? write_addr : read_addr[g];
        end else begin
          pair_en[b][g] = fill_we && fill_bank == 1'(b) && fill_group == 2'(g);
          pair_we[b][g] = pair_en[b][g];
          pair_addr[b][g] = fill_addr;
        end
      end
    end
  end

  assign chip0_ram0_en = pair_en[0][0];
  assign chip0_ram0_we = pair_we[0][0];
  assign chip0_ram0_addr = pair_addr[0][0];
  assign chip0_ram0_wdata = pair_wdata[0];
  assign chip0_ram0_wmask = pair_wmask[0];
  assign chip0_ram1_en = pair_en[1][0];
  assign chip0_ram1_we = pair_we[1][0];
  assign chip0_ram1_addr = pair_addr[1][0];
  assign chip0_ram1_wdata = pair_wdata[1];
  assign chip0_ram1_wmask = pair_wmask[1];
  assign chip1_ram0_en = pair_en[0][1];
  assign chip1_ram0_we = pair_we[0][1];
  assign chip1_ram0_addr = pair_addr[0][1];
  assign chip1_ram0_wdata = pair_wdata[0];
  assign chip1_ram0_wmask = pair_wmask[0];
  assign chip1_ram1_en = pair_en[1][1];
  assign chip1_ram1_we = pair_we[1][1];
  assign chip1_ram1_addr = pair_addr[1][1];
  assign chip1_ram1_wdata = pair_wdata[1];
  assign chip1_ram1_wmask = pair_wmask[1];
  assign chip2_ram0_en = pair_en[0][2];
  assign chip2_ram0_we = pair_we[0][2];
  assign chip2_ram0_addr = pair_addr[0][2];
  assign chip2_ram0_wdata = pair_wdata[0];
  assign chip2_ram0_wmask = pair_wmask[0];
  assign chip2_ram1_en = pair_en[1][2];
  assign chip2_ram1_we = pair_we[1][2];
  assign chip2_ram1_addr = pair_addr[1][2];
  assign chip2_ram1_wdata = pair_wdata[1];
  assign chip2_ram1_wmask = pair_wmask[1];
  assign chip3_ram0_en = pair_en[0][3];
  assign chip3_ram0_we = pair_we[0][3];
  assign chip3_ram0_addr = pair_addr[0][3];
  assign chip3_ram0_wdata = pair_wdata[0];
  assign chip3_ram0_wmask = pair_wmask[0];
  assign chip3_ram1_en = pair_en[1][3];
  assign chip3_ram1_we = pair_we[1][3];
  assign chip3_ram1_addr = pair_addr[1][3];
  assign chip3_ram1_wdata = pair_wdata[1];
  assign chip3_ram1_wmask = pair_wmask[1];

  assign chip0_rd_sel = target_bank;
  assign chip1_rd_sel = target_bank;
  assign chip2_rd_sel = target_bank;
  assign chip3_rd_sel = target_bank;
  assign chip0_rd_half = read_half;
  assign chip1_rd_half = read_half;
  assign chip2_rd_half = read_half;
  assign chip3_rd_half = read_half;

  // OUTPUT BANK PORTS

  assign out0_en = store_en[0];
  assign out0_we = store_en[0];
  assign out0_addr = write_addr;
  assign out0_wdata = {write_data, write_data};
  assign out0_wmask = write_mask;
  assign out1_en = store_en[1];
  assign out1_we = store_en[1];
  assign out1_addr = write_addr;
  assign out1_wdata = {write_data, write_data};
  assign out1_wmask = write_mask;
  assign out2_en = store_en[2];
  assign out2_we = store_en[2];
  assign out2_addr = write_addr;
  assign out2_wdata = {write_data, write_data};
  assign out2_wmask = write_mask;
  assign out3_en = store_en[3];
  assign out3_we = store_en[3];
  assign out3_addr = write_addr;
  assign out3_wdata = {write_data, write_data};
  assign out3_wmask = write_mask;

  // REPORT FLAGS
  // The transform flag restarts with the first pass 1 output of a target, which can follow
  // the previous target's last pass 18 output directly.
  logic transform_flag;
  logic transform_now;
  logic phase_flag;
  logic output_flag;
  logic output_now;
  logic new_target_out;

  assign transform_now = fft_out_valid && (fft_out_sat || (forward_out && (forward_i[12] || forward_q[12])));
  assign output_now = final_out && (final_i[12] || final_q[12]);
  assign new_target_out = forward_out && fft_out_first && out_bin == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_flag <= 1'b0;
      phase_flag <= 1'b0;
      output_flag <= 1'b0;
    end else begin
      transform_flag <= new_target_out ? transform_now : transform_flag || transform_now;
      if (final_out && out_last) begin
        phase_flag <= 1'b0;
        output_flag <= 1'b0;
      end else begin
        phase_flag <= phase_flag || (phase_out_valid && phase_out_sat);
        output_flag <= output_flag || output_now;
      end
    end
  end

  // REPORT
  // The report is valid with result_valid only, when the drain takes it. Its sources hold
  // until the next target's pass 2, except the flags, which are kept here.
  logic report_transform;
  logic report_phase;
  logic report_output;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      out_claimed <= 1'b0;
      report_transform <= 1'b0;
      report_phase <= 1'b0;
      report_output <= 1'b0;
    end else begin
      result_valid <= final_done;
      if (final_done) begin
        out_claimed <= 1'b1;
      end else if (!out_free) begin
        out_claimed <= 1'b0;
      end
      if (final_out && out_last) begin
        report_transform <= transform_flag || transform_now;
        report_phase <= phase_flag;
        report_output <= output_flag || output_now;
      end
    end
  end

  always_comb begin
    result = '0;
    result.target.cfg.commit_count = reported.commit_count;
    result.target.tag = reported.tag;
    result.target.range_origin = reported.range_origin;
    result.target.azimuth_origin = reported.azimuth_origin;
    result.target.chip_exponent = reported.chip_exponent;
    result.target.axi_error = reported.axi_error;
    result.target.geometry_error = reported.geometry_error;
    result.target.input_saturated = reported.input_saturated;
    result.output_exponent = 8'(output_exponent);
    result.best_pass = 8'(sharp_best_pass);
    result.centroid_bin = centroid_bin;
    result.best_rate = pass_rate;
    result.best_sharpness = sharp_best_sharpness;
    result.centroid_angle = centroid_angle;
    result.velocity = velocity;
    result.azimuth_offset = azimuth_offset;
    result.relocated_line = relocated_line;
    result.transform_saturated = report_transform;
    result.phase_saturated = report_phase;
    result.output_saturated = report_output;
  end

  logic unused_inputs;
  assign unused_inputs = ^{sharp_result_sharpness, sharp_result_peak, sharp_best_peak[10:0], fft_out_tag[6:5],
                           current.tag, current.range_origin, current.azimuth_origin, current.commit_count,
                           current.chip_exponent, current.axi_error, current.geometry_error,
                           current.input_saturated, reported.rate_centre, reported.rate_step,
                           reported.walk_gain, reported.walk_dc_scale, reported.vel_scale,
                           reported.offset_scale, reported.hit_line};

  // STATUS
  assign busy = stage != IDLE || result_pending;
  assign idle = !busy && full == 2'b00;

  // PASS BOUNDS
  // Each pass's last result must come within TAIL_LIMIT cycles of its last read, and the
  // pass within PASS_LIMIT cycles of its first read. Pass 1 ends with its last bank write
  // and the centroid, a search pass with its sharpness, pass 18 with its last output write.
  logic        tail_run;
  logic [7:0]  tail_count;
  logic [4:0]  tail_pass;
  logic [11:0] span_count;
  logic [11:0] span_last;
  logic        tail_forward;
  logic        tail_centroid;
  logic        read_first;
  logic        read_last;
  logic        pass_result;
  logic [4:0]  ending_pass;

  assign read_first = flight[0].valid && flight[0].first && flight[0].bin == '0;
  assign read_last = flight[0].valid && flight[0].last;
  assign pass_result = tail_run && (tail_pass == 5'd1 ? (tail_forward || forward_done) &&
                                                          (tail_centroid || corr_result_valid)
                                  : tail_pass == 5'd18 ? final_done
                                  : sharp_result_valid && sharp_result_pass == tail_pass);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_run <= 1'b0;
      tail_count <= '0;
      tail_pass <= '0;
      span_count <= '0;
      span_last <= '0;
      tail_forward <= 1'b0;
      tail_centroid <= 1'b0;
      ending_pass <= '0;
    end else begin
      span_count <= read_first ? 12'd1 : span_count + 12'd1;
      if (slot_end) begin
        ending_pass <= slot_pass;
      end
      if (read_last) begin
        assert (!tail_run);
        tail_run <= 1'b1;
        tail_count <= '0;
        tail_pass <= ending_pass;
        span_last <= span_count;
        tail_forward <= 1'b0;
        tail_centroid <= 1'b0;
      end else if (pass_result) begin
        tail_run <= 1'b0;
        assert (tail_count < 8'(mtr_pkg::TAIL_LIMIT));
        assert (32'(span_last) + 32'(tail_count) + 32'd2 <= 32'(mtr_pkg::PASS_LIMIT));
      end else if (tail_run) begin
        tail_count <= tail_count + 8'd1;
        tail_forward <= tail_forward || forward_done;
        tail_centroid <= tail_centroid || corr_result_valid;
        assert (tail_count < 8'(mtr_pkg::TAIL_LIMIT));
      end
      if (read_en != '0 || write_en != '0) begin
        assert ((read_en & write_en) == '0);
      end
      assert (!(forward_in && phase_out_valid));
      assert (interp_shift_valid == (p2_valid && p2_inverse));
    end
  end

endmodule
