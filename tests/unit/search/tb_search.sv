// Search bench with behavioural pairs, transform, correlator, fetch and drain around the sequencer.
module tb_search #(
  parameter bit REAL_FFT = 1'b0
);
  localparam int N = mtr_pkg::N;
  localparam int R = mtr_pkg::R;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // DUT PORTS
  logic                                  fill_we;
  logic                                  fill_bank;
  logic [1:0]                            fill_group;
  logic [7:0]                            fill_addr;
  logic [47:0]                           fill_data;
  logic                                  fill_done;
  mtr_pkg::target_t                      fill_target;
  logic [1:0]                            bank_free;
  logic                                  chip0_ram0_en;
  logic                                  chip0_ram0_we;
  logic [7:0]                            chip0_ram0_addr;
  logic [47:0]                           chip0_ram0_wdata;
  logic [47:0]                           chip0_ram0_wmask;
  logic                                  chip0_ram1_en;
  logic                                  chip0_ram1_we;
  logic [7:0]                            chip0_ram1_addr;
  logic [47:0]                           chip0_ram1_wdata;
  logic [47:0]                           chip0_ram1_wmask;
  logic                                  chip0_rd_sel;
  logic                                  chip0_rd_half;
  logic [23:0]                           chip0_rd_sample;
  logic                                  chip1_ram0_en;
  logic                                  chip1_ram0_we;
  logic [7:0]                            chip1_ram0_addr;
  logic [47:0]                           chip1_ram0_wdata;
  logic [47:0]                           chip1_ram0_wmask;
  logic                                  chip1_ram1_en;
  logic                                  chip1_ram1_we;
  logic [7:0]                            chip1_ram1_addr;
  logic [47:0]                           chip1_ram1_wdata;
  logic [47:0]                           chip1_ram1_wmask;
  logic                                  chip1_rd_sel;
  logic                                  chip1_rd_half;
  logic [23:0]                           chip1_rd_sample;
  logic                                  chip2_ram0_en;
  logic                                  chip2_ram0_we;
  logic [7:0]                            chip2_ram0_addr;
  logic [47:0]                           chip2_ram0_wdata;
  logic [47:0]                           chip2_ram0_wmask;
  logic                                  chip2_ram1_en;
  logic                                  chip2_ram1_we;
  logic [7:0]                            chip2_ram1_addr;
  logic [47:0]                           chip2_ram1_wdata;
  logic [47:0]                           chip2_ram1_wmask;
  logic                                  chip2_rd_sel;
  logic                                  chip2_rd_half;
  logic [23:0]                           chip2_rd_sample;
  logic                                  chip3_ram0_en;
  logic                                  chip3_ram0_we;
  logic [7:0]                            chip3_ram0_addr;
  logic [47:0]                           chip3_ram0_wdata;
  logic [47:0]                           chip3_ram0_wmask;
  logic                                  chip3_ram1_en;
  logic                                  chip3_ram1_we;
  logic [7:0]                            chip3_ram1_addr;
  logic [47:0]                           chip3_ram1_wdata;
  logic [47:0]                           chip3_ram1_wmask;
  logic                                  chip3_rd_sel;
  logic                                  chip3_rd_half;
  logic [23:0]                           chip3_rd_sample;
  logic                                  out0_en;
  logic                                  out0_we;
  logic [7:0]                            out0_addr;
  logic [47:0]                           out0_wdata;
  logic [47:0]                           out0_wmask;
  logic                                  out1_en;
  logic                                  out1_we;
  logic [7:0]                            out1_addr;
  logic [47:0]                           out1_wdata;
  logic [47:0]                           out1_wmask;
  logic                                  out2_en;
  logic                                  out2_we;
  logic [7:0]                            out2_addr;
  logic [47:0]                           out2_wdata;
  logic [47:0]                           out2_wmask;
  logic                                  out3_en;
  logic                                  out3_we;
  logic [7:0]                            out3_addr;
  logic [47:0]                           out3_wdata;
  logic [47:0]                           out3_wmask;
  logic                                  out_free;
  logic                                  result_valid;
  mtr_pkg::result_t                      result;
  logic                                  fft_in_valid;
  logic                                  fft_in_first;
  logic                                  fft_in_inverse;
  logic [7:0]                            fft_in_tag;
  logic signed [11:0]                    fft_in_i;
  logic signed [11:0]                    fft_in_q;
  logic                                  fft_out_valid;
  logic                                  fft_out_first;
  logic                                  fft_out_inverse;
  logic [7:0]                            fft_out_tag;
  logic signed [14:0]                    fft_out_i;
  logic signed [14:0]                    fft_out_q;
  logic                                  fft_out_sat;
  logic                                  interp_ks_valid;
  logic signed [mtr_pkg::LOG2N-1:0]      interp_ks;
  logic signed [15:0]                    interp_walk;
  logic                                  interp_shift_valid;
  logic signed [mtr_pkg::LOG2N+3:0]      interp_shift_m;
  logic [5:0]                            interp_shift_f;
  logic                                  interp_in_valid;
  logic [5:0]                            interp_in_f;
  logic signed [11:0]                    interp_in_a_i;
  logic signed [11:0]                    interp_in_a_q;
  logic signed [11:0]                    interp_in_b_i;
  logic signed [11:0]                    interp_in_b_q;
  logic [8:0]                            interp_in_side;
  logic                                  interp_out_valid;
  logic signed [11:0]                    interp_out_i;
  logic signed [11:0]                    interp_out_q;
  logic [8:0]                            interp_out_side;
  logic                                  phase_issue_valid;
  logic signed [mtr_pkg::LOG2N-1:0]      phase_issue_ks;
  logic [31:0]                           phase_issue_rate;
  logic                                  phase_in_valid;
  logic signed [11:0]                    phase_in_i;
  logic signed [11:0]                    phase_in_q;
  logic [8:0]                            phase_in_side;
  logic                                  phase_out_valid;
  logic signed [11:0]                    phase_out_i;
  logic signed [11:0]                    phase_out_q;
  logic                                  phase_out_sat;
  logic [8:0]                            phase_out_side;
  logic                                  sharp_in_valid;
  logic                                  sharp_in_last;
  logic [4:0]                            sharp_in_pass;
  logic signed [14:0]                    sharp_in_i;
  logic signed [14:0]                    sharp_in_q;
  logic                                  sharp_best_clear;
  logic                                  sharp_result_valid;
  logic [4:0]                            sharp_result_pass;
  logic [43:0]                           sharp_result_sharpness;
  logic [14:0]                           sharp_result_peak;
  logic [4:0]                            sharp_best_pass;
  logic [43:0]                           sharp_best_sharpness;
  logic [14:0]                           sharp_best_peak;
  logic                                  corr_clear;
  logic                                  corr_in_valid;
  logic                                  corr_in_first;
  logic signed [11:0]                    corr_in_i;
  logic signed [11:0]                    corr_in_q;
  logic                                  corr_finish;
  logic [15:0]                           corr_walk_dc_scale;
  logic [15:0]                           corr_vel_scale;
  logic [15:0]                           corr_offset_scale;
  logic [15:0]                           corr_hit_line;
  logic                                  corr_result_valid;
  logic [15:0]                           corr_angle;
  logic [7:0]                            corr_centroid_bin;
  logic [15:0]                           corr_walk_dc;
  logic [15:0]                           corr_velocity;
  logic [15:0]                           corr_azimuth_offset;
  logic [15:0]                           corr_relocated_line;
  logic                                  idle;
  logic                                  busy;

  mtr_search dut (.*);

  // DATAPATH UNITS
  mtr_interp u_interp (
    .clk, .rst_n,
    .ks_valid (interp_ks_valid), .ks (interp_ks), .walk (interp_walk),
    .shift_valid (interp_shift_valid), .shift_m (interp_shift_m), .shift_f (interp_shift_f),
    .in_valid (interp_in_valid), .in_f (interp_in_f), .in_a_i (interp_in_a_i), .in_a_q (interp_in_a_q),
    .in_b_i (interp_in_b_i), .in_b_q (interp_in_b_q), .in_side (interp_in_side),
    .out_valid (interp_out_valid), .out_i (interp_out_i), .out_q (interp_out_q), .out_side (interp_out_side)
  );

  mtr_phase u_phase (
    .clk, .rst_n,
    .issue_valid (phase_issue_valid), .issue_ks (phase_issue_ks), .issue_rate (phase_issue_rate),
    .in_valid (phase_in_valid), .in_i (phase_in_i), .in_q (phase_in_q), .in_side (phase_in_side),
    .out_valid (phase_out_valid), .out_i (phase_out_i), .out_q (phase_out_q), .out_sat (phase_out_sat),
    .out_side (phase_out_side)
  );

  mtr_sharp u_sharp (
    .clk, .rst_n,
    .in_valid (sharp_in_valid), .in_last (sharp_in_last), .in_pass (sharp_in_pass),
    .in_i (sharp_in_i), .in_q (sharp_in_q), .best_clear (sharp_best_clear),
    .result_valid (sharp_result_valid), .result_pass (sharp_result_pass),
    .result_sharpness (sharp_result_sharpness), .result_peak (sharp_result_peak),
    .best_pass (sharp_best_pass), .best_sharpness (sharp_best_sharpness), .best_peak (sharp_best_peak)
  );

  // STAND-INS
  // The team's transform replaces the stand-in with REAL_FFT set.
  if (REAL_FFT) begin : real_transform
    mtr_fft u_fft (
      .clk, .rst_n,
      .in_valid (fft_in_valid), .in_first (fft_in_first), .in_inverse (fft_in_inverse), .in_tag (fft_in_tag),
      .in_i (fft_in_i), .in_q (fft_in_q),
      .out_valid (fft_out_valid), .out_first (fft_out_first), .out_inverse (fft_out_inverse),
      .out_tag (fft_out_tag), .out_i (fft_out_i), .out_q (fft_out_q), .out_sat (fft_out_sat)
    );
  end else begin : standin_transform
    search_fft_standin u_fft (
      .clk, .rst_n,
      .in_valid (fft_in_valid), .in_first (fft_in_first), .in_inverse (fft_in_inverse), .in_tag (fft_in_tag),
      .in_i (fft_in_i), .in_q (fft_in_q),
      .out_valid (fft_out_valid), .out_first (fft_out_first), .out_inverse (fft_out_inverse),
      .out_tag (fft_out_tag), .out_i (fft_out_i), .out_q (fft_out_q), .out_sat (fft_out_sat)
    );
  end

  // A frame is N samples on consecutive cycles, with gaps only between frames.
  int frame_position = 0;
  int frame_errors = 0;

  always @(posedge clk) begin
    if (rst_n && fft_in_valid) begin
      if (fft_in_first != (frame_position == 0)) frame_errors <= frame_errors + 1;
      frame_position <= (frame_position + 1) % N;
    end else if (rst_n && frame_position != 0) begin
      frame_errors <= frame_errors + 1;
    end
  end

  logic [15:0] preset_angle, preset_walk_dc, preset_velocity, preset_offset, preset_line;
  logic [7:0]  preset_bin;
  int          corr_samples, corr_firsts;
  longint      corr_checksum;

  search_corr_standin u_corr (
    .clk, .rst_n,
    .clear (corr_clear), .in_valid (corr_in_valid), .in_first (corr_in_first), .in_i (corr_in_i),
    .in_q (corr_in_q), .finish (corr_finish), .walk_dc_scale (corr_walk_dc_scale),
    .vel_scale (corr_vel_scale), .offset_scale (corr_offset_scale), .hit_line (corr_hit_line),
    .preset_angle, .preset_bin, .preset_walk_dc, .preset_velocity, .preset_offset, .preset_line,
    .result_valid (corr_result_valid), .angle (corr_angle), .centroid_bin (corr_centroid_bin),
    .walk_dc (corr_walk_dc), .velocity (corr_velocity), .azimuth_offset (corr_azimuth_offset),
    .relocated_line (corr_relocated_line),
    .samples (corr_samples), .firsts (corr_firsts), .checksum (corr_checksum)
  );

  search_pair_standin u_pair0 (
    .clk, .ram0_en (chip0_ram0_en), .ram0_we (chip0_ram0_we), .ram0_addr (chip0_ram0_addr),
    .ram0_wdata (chip0_ram0_wdata), .ram0_wmask (chip0_ram0_wmask), .ram1_en (chip0_ram1_en),
    .ram1_we (chip0_ram1_we), .ram1_addr (chip0_ram1_addr), .ram1_wdata (chip0_ram1_wdata),
    .ram1_wmask (chip0_ram1_wmask), .rd_sel (chip0_rd_sel), .rd_half (chip0_rd_half),
    .rd_sample (chip0_rd_sample)
  );
  search_pair_standin u_pair1 (
    .clk, .ram0_en (chip1_ram0_en), .ram0_we (chip1_ram0_we), .ram0_addr (chip1_ram0_addr),
    .ram0_wdata (chip1_ram0_wdata), .ram0_wmask (chip1_ram0_wmask), .ram1_en (chip1_ram1_en),
    .ram1_we (chip1_ram1_we), .ram1_addr (chip1_ram1_addr), .ram1_wdata (chip1_ram1_wdata),
    .ram1_wmask (chip1_ram1_wmask), .rd_sel (chip1_rd_sel), .rd_half (chip1_rd_half),
    .rd_sample (chip1_rd_sample)
  );
  search_pair_standin u_pair2 (
    .clk, .ram0_en (chip2_ram0_en), .ram0_we (chip2_ram0_we), .ram0_addr (chip2_ram0_addr),
    .ram0_wdata (chip2_ram0_wdata), .ram0_wmask (chip2_ram0_wmask), .ram1_en (chip2_ram1_en),
    .ram1_we (chip2_ram1_we), .ram1_addr (chip2_ram1_addr), .ram1_wdata (chip2_ram1_wdata),
    .ram1_wmask (chip2_ram1_wmask), .rd_sel (chip2_rd_sel), .rd_half (chip2_rd_half),
    .rd_sample (chip2_rd_sample)
  );
  search_pair_standin u_pair3 (
    .clk, .ram0_en (chip3_ram0_en), .ram0_we (chip3_ram0_we), .ram0_addr (chip3_ram0_addr),
    .ram0_wdata (chip3_ram0_wdata), .ram0_wmask (chip3_ram0_wmask), .ram1_en (chip3_ram1_en),
    .ram1_we (chip3_ram1_we), .ram1_addr (chip3_ram1_addr), .ram1_wdata (chip3_ram1_wdata),
    .ram1_wmask (chip3_ram1_wmask), .rd_sel (chip3_rd_sel), .rd_half (chip3_rd_half),
    .rd_sample (chip3_rd_sample)
  );

  // CASE
  localparam int MAX_TARGETS = 8;
  localparam int WORDS = R * N / 2;

  logic [31:0] field [MAX_TARGETS][19];
  logic [1:0]  chip_group [MAX_TARGETS * WORDS];
  logic [7:0]  chip_addr [MAX_TARGETS * WORDS];
  logic [47:0] chip_word [MAX_TARGETS * WORDS];
  int          targets;
  int          drain_cycles;
  int          log_fd;
  longint      cycle = 0;
  string       dir;

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    int fd;
    logic [31:0] g, a;
    logic [47:0] w;
    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    if (!$value$plusargs("targets=%d", targets)) targets = 3;
    if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 1100;
    fd = $fopen({dir, "/targets.hex"}, "r");
    if (fd == 0) $fatal(1, "search: no case in %s", dir);
    for (int t = 0; t < targets; t++) begin
      for (int f = 0; f < 19; f++) begin
        if ($fscanf(fd, "%h", field[t][f]) != 1) $fatal(1, "search: short targets.hex");
      end
    end
    $fclose(fd);
    fd = $fopen({dir, "/chips.hex"}, "r");
    for (int i = 0; i < targets * WORDS; i++) begin
      if ($fscanf(fd, "%h %h %h", g, a, w) != 3) $fatal(1, "search: short chips.hex");
      chip_group[i] = g[1:0];
      chip_addr[i] = a[7:0];
      chip_word[i] = w;
    end
    $fclose(fd);
    log_fd = $fopen({dir, "/search.log"}, "w");
  end

  // FETCH
  int filled = 0;
  int started = 0;

  initial begin
    logic b;
    fill_we = 1'b0;
    fill_bank = 1'b0;
    fill_group = '0;
    fill_addr = '0;
    fill_data = '0;
    fill_done = 1'b0;
    fill_target = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < targets; t++) begin
      @(negedge clk);
      while (bank_free == 2'b00) @(negedge clk);
      b = !bank_free[0];
      for (int i = 0; i < WORDS; i++) begin
        fill_we = 1'b1;
        fill_bank = b;
        fill_group = chip_group[t * WORDS + i];
        fill_addr = chip_addr[t * WORDS + i];
        fill_data = chip_word[t * WORDS + i];
        @(negedge clk);
      end
      fill_we = 1'b0;
      fill_done = 1'b1;
      fill_target = '0;
      fill_target.cfg.rate_centre = field[t][0];
      fill_target.cfg.rate_step = field[t][1];
      fill_target.cfg.walk_gain = field[t][2][15:0];
      fill_target.cfg.walk_dc_scale = field[t][3][15:0];
      fill_target.cfg.vel_scale = field[t][4][15:0];
      fill_target.cfg.offset_scale = field[t][5][15:0];
      fill_target.cfg.scene_base = 32'hdead_beef;
      fill_target.hit_line = field[t][6][15:0];
      fill_target.tag = field[t][7][15:0];
      fill_target.range_origin = field[t][8][15:0];
      fill_target.azimuth_origin = field[t][9][15:0];
      fill_target.cfg.commit_count = field[t][10][7:0];
      fill_target.chip_exponent = field[t][11][7:0];
      fill_target.axi_error = field[t][12][0];
      fill_target.geometry_error = field[t][12][1];
      fill_target.input_saturated = field[t][12][2];
      @(negedge clk);
      fill_done = 1'b0;
      fill_target = '0;
      filled++;
    end
  end

  // Each target's centroid is preset when its pass 1 starts.
  always @(posedge clk) begin
    if (corr_clear) begin
      preset_angle <= field[started][13][15:0];
      preset_bin <= field[started][14][7:0];
      preset_walk_dc <= field[started][15][15:0];
      preset_velocity <= field[started][16][15:0];
      preset_offset <= field[started][17][15:0];
      preset_line <= field[started][18][15:0];
      started <= started + 1;
    end
  end

  // DRAIN
  logic [47:0] out_mem [4][256];
  logic        own = 1'b0;
  int          own_count = 0;
  int          reports = 0;

  assign out_free = !own;

  always @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic en, we;
      logic [7:0] addr;
      logic [47:0] data, mask;
      en = g == 0 ? out0_en : g == 1 ? out1_en : g == 2 ? out2_en : out3_en;
      we = g == 0 ? out0_we : g == 1 ? out1_we : g == 2 ? out2_we : out3_we;
      addr = g == 0 ? out0_addr : g == 1 ? out1_addr : g == 2 ? out2_addr : out3_addr;
      data = g == 0 ? out0_wdata : g == 1 ? out1_wdata : g == 2 ? out2_wdata : out3_wdata;
      mask = g == 0 ? out0_wmask : g == 1 ? out1_wmask : g == 2 ? out2_wmask : out3_wmask;
      if (en && we) begin
        if (own) $error("search: output bank written while the drain owns it");
        out_mem[g][addr] <= (out_mem[g][addr] & ~mask) | (data & mask);
      end
    end
    if (own) begin
      own_count <= own_count - 1;
      if (own_count == 1) own <= 1'b0;
    end else if (result_valid) begin
      own <= 1'b1;
      own_count <= drain_cycles;
      for (int g = 0; g < 4; g++) begin
        for (int a = 0; a < 256; a++) begin
          $fdisplay(log_fd, "M %h %h %h %h", reports, g, a, out_mem[g][a]);
        end
      end
      reports <= reports + 1;
    end
  end

  // LOG
  // A cycle group bank we addr mask data half sel, for every access of a chip macro.
  task automatic log_access(input int g, input int b, input logic en, input logic we, input logic [7:0] addr,
                            input logic [47:0] mask, input logic [47:0] data, input logic half,
                            input logic sel);
    if (en) $fdisplay(log_fd, "A %h %h %h %h %h %h %h %h %h", cycle, g, b, we, addr, mask, data, half, sel);
  endtask

  logic [1:0] free_seen = 2'b11;

  always @(negedge clk) begin
    if (rst_n) begin
      log_access(0, 0, chip0_ram0_en, chip0_ram0_we, chip0_ram0_addr, chip0_ram0_wmask, chip0_ram0_wdata, chip0_rd_half, chip0_rd_sel);
      log_access(0, 1, chip0_ram1_en, chip0_ram1_we, chip0_ram1_addr, chip0_ram1_wmask, chip0_ram1_wdata, chip0_rd_half, chip0_rd_sel);
      log_access(1, 0, chip1_ram0_en, chip1_ram0_we, chip1_ram0_addr, chip1_ram0_wmask, chip1_ram0_wdata, chip1_rd_half, chip1_rd_sel);
      log_access(1, 1, chip1_ram1_en, chip1_ram1_we, chip1_ram1_addr, chip1_ram1_wmask, chip1_ram1_wdata, chip1_rd_half, chip1_rd_sel);
      log_access(2, 0, chip2_ram0_en, chip2_ram0_we, chip2_ram0_addr, chip2_ram0_wmask, chip2_ram0_wdata, chip2_rd_half, chip2_rd_sel);
      log_access(2, 1, chip2_ram1_en, chip2_ram1_we, chip2_ram1_addr, chip2_ram1_wmask, chip2_ram1_wdata, chip2_rd_half, chip2_rd_sel);
      log_access(3, 0, chip3_ram0_en, chip3_ram0_we, chip3_ram0_addr, chip3_ram0_wmask, chip3_ram0_wdata, chip3_rd_half, chip3_rd_sel);
      log_access(3, 1, chip3_ram1_en, chip3_ram1_we, chip3_ram1_addr, chip3_ram1_wmask, chip3_ram1_wdata, chip3_rd_half, chip3_rd_sel);
      if (out0_en) $fdisplay(log_fd, "O %h 0 %h %h %h", cycle, out0_addr, out0_wmask, out0_wdata);
      if (out1_en) $fdisplay(log_fd, "O %h 1 %h %h %h", cycle, out1_addr, out1_wmask, out1_wdata);
      if (out2_en) $fdisplay(log_fd, "O %h 2 %h %h %h", cycle, out2_addr, out2_wmask, out2_wdata);
      if (out3_en) $fdisplay(log_fd, "O %h 3 %h %h %h", cycle, out3_addr, out3_wmask, out3_wdata);
      if (fill_done) $fdisplay(log_fd, "D %h %h", cycle, fill_bank);
      if (bank_free != free_seen) $fdisplay(log_fd, "B %h %h", cycle, bank_free);
      free_seen = bank_free;
      if (sharp_result_valid) begin
        $fdisplay(log_fd, "S %h %h %h %h", cycle, sharp_result_pass, sharp_result_sharpness, sharp_result_peak);
      end
      if (corr_result_valid) $fdisplay(log_fd, "Q %h", cycle);
      if (corr_finish) $fdisplay(log_fd, "N %h %h %h %h", cycle, corr_samples, corr_firsts, corr_checksum);
      if (result_valid && !own) begin
        $fdisplay(log_fd, "V %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", cycle,
                  result.target.tag, result.target.range_origin, result.target.azimuth_origin,
                  result.target.cfg.commit_count, result.target.chip_exponent, result.target.axi_error,
                  result.target.geometry_error, result.target.input_saturated, result.output_exponent,
                  result.best_pass, result.centroid_bin, result.best_rate, result.best_sharpness,
                  result.centroid_angle, result.velocity, result.azimuth_offset, result.relocated_line,
                  result.transform_saturated, result.phase_saturated, result.output_saturated);
      end
    end
  end

  // END
  initial begin
    longint limit;
    wait (targets > 0);
    limit = longint'(targets) * (40000 + drain_cycles) + 20000;
    wait (rst_n);
    while (reports < targets && cycle < limit) @(posedge clk);
    repeat (10) @(posedge clk);
    $fclose(log_fd);
    if (reports < targets) $fatal(1, "search: %0d of %0d reports by cycle %0d", reports, targets, cycle);
    if (frame_errors != 0) $fatal(1, "search: %0d broken transform frames", frame_errors);
    if (!idle || busy) $fatal(1, "search: not idle after the last report");
    $display("search: %0d reports by cycle %0d", reports, cycle);
    $finish;
  end
endmodule
