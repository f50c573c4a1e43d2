// Drain bench: report and chip beat formats, back-pressure and bank hand-over, on the output pairs.
`timescale 1ns/1ps
module mtr_drain_tb;
  import mtr_pkg::*;

  localparam int BIN_BEATS = N / 2;
  localparam int BEATS = N * R / 2;
  localparam int TARGETS = 8;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 clk = ~clk;

  // CLOCKS AND RESET
  logic rst_n_core;
  logic mem_clk;
  logic writer_busy = 1'b0;
  logic busy;

  mtr_test_ctrl u_test_ctrl (
    .clk             (clk),
    .reg_clk         (clk),
    .rst_n           (rst_n),
    .reg_rst_n       (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .bist_mode       (1'b0),
    .bist_start      (1'b0),
    .fetch_busy      (writer_busy),
    .search_busy     (1'b0),
    .drain_busy      (busy),
    .bist_running    (1'b0),
    .rst_n_core      (rst_n_core),
    .reg_rst_n_core  (),
    .bist_mode_sync  (),
    .bist_start_sync (),
    .mode_bist       (),
    .cg_test_en      (),
    .mem_clk         (mem_clk)
  );

  // DEVICE UNDER TEST
  logic        result_valid = 1'b0;
  result_t     result = '0;
  logic        out_free;
  logic        out_en [4];
  logic        out_we [4];
  logic [7:0]  out_addr [4];
  logic [47:0] out_wdata [4];
  logic [47:0] out_wmask [4];
  logic        ram_en [4];
  logic        ram_we [4];
  logic [7:0]  ram_addr [4];
  logic [47:0] ram_wdata [4];
  logic [47:0] ram_wmask [4];
  logic        rd_sel [2];
  logic [47:0] rd_word [2];
  logic [63:0] tdata;
  logic        tvalid;
  logic        tready = 1'b0;
  logic        tlast;
  logic [7:0]  reports_sent;

  initial begin
    for (int g = 0; g < 4; g++) begin
      out_en[g] = 1'b0;
      out_we[g] = 1'b0;
      out_addr[g] = '0;
      out_wdata[g] = '0;
      out_wmask[g] = '0;
    end
  end

  mtr_drain dut (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .result_valid     (result_valid),
    .result           (result),
    .out_free         (out_free),
    .out0_en          (out_en[0]),
    .out0_we          (out_we[0]),
    .out0_addr        (out_addr[0]),
    .out0_wdata       (out_wdata[0]),
    .out0_wmask       (out_wmask[0]),
    .out1_en          (out_en[1]),
    .out1_we          (out_we[1]),
    .out1_addr        (out_addr[1]),
    .out1_wdata       (out_wdata[1]),
    .out1_wmask       (out_wmask[1]),
    .out2_en          (out_en[2]),
    .out2_we          (out_we[2]),
    .out2_addr        (out_addr[2]),
    .out2_wdata       (out_wdata[2]),
    .out2_wmask       (out_wmask[2]),
    .out3_en          (out_en[3]),
    .out3_we          (out_we[3]),
    .out3_addr        (out_addr[3]),
    .out3_wdata       (out_wdata[3]),
    .out3_wmask       (out_wmask[3]),
    .pair0_ram0_en    (ram_en[0]),
    .pair0_ram0_we    (ram_we[0]),
    .pair0_ram0_addr  (ram_addr[0]),
    .pair0_ram0_wdata (ram_wdata[0]),
    .pair0_ram0_wmask (ram_wmask[0]),
    .pair0_ram1_en    (ram_en[1]),
    .pair0_ram1_we    (ram_we[1]),
    .pair0_ram1_addr  (ram_addr[1]),
    .pair0_ram1_wdata (ram_wdata[1]),
    .pair0_ram1_wmask (ram_wmask[1]),
    .pair0_rd_sel     (rd_sel[0]),
    .pair0_rd_word    (rd_word[0]),
    .pair1_ram0_en    (ram_en[2]),
    .pair1_ram0_we    (ram_we[2]),
    .pair1_ram0_addr  (ram_addr[2]),
    .pair1_ram0_wdata (ram_wdata[2]),
    .pair1_ram0_wmask (ram_wmask[2]),
    .pair1_ram1_en    (ram_en[3]),
    .pair1_ram1_we    (ram_we[3]),
    .pair1_ram1_addr  (ram_addr[3]),
    .pair1_ram1_wdata (ram_wdata[3]),
    .pair1_ram1_wmask (ram_wmask[3]),
    .pair1_rd_sel     (rd_sel[1]),
    .pair1_rd_word    (rd_word[1]),
    .m_axis_tdata     (tdata),
    .m_axis_tvalid    (tvalid),
    .m_axis_tready    (tready),
    .m_axis_tlast     (tlast),
    .reports_sent     (reports_sent),
    .busy             (busy)
  );

  for (genvar p = 0; p < 2; p++) begin : g_pair
    mtr_mem_pair #(.OUTPUT(1'b1)) u_out_pair (
      .clk        (clk),
      .mem_clk    (mem_clk),
      .rst_n      (rst_n_core),
      .ram0_en    (ram_en[2*p]),
      .ram0_we    (ram_we[2*p]),
      .ram0_addr  (ram_addr[2*p]),
      .ram0_wdata (ram_wdata[2*p]),
      .ram0_wmask (ram_wmask[2*p]),
      .ram1_en    (ram_en[2*p+1]),
      .ram1_we    (ram_we[2*p+1]),
      .ram1_addr  (ram_addr[2*p+1]),
      .ram1_wdata (ram_wdata[2*p+1]),
      .ram1_wmask (ram_wmask[2*p+1]),
      .rd_sel     (rd_sel[p]),
      .rd_half    (1'b0),
      .rd_word    (rd_word[p]),
      .rd_sample  (),
      .bc_clear   (1'b0),
      .bc_hold    (1'b0),
      .bc_en      (1'b0),
      .bc_men     (1'b0),
      .bc_we      (1'b0),
      .bc_re      (1'b0),
      .bc_addr    (8'h00),
      .bc_inv     (1'b0),
      .bc_checker (1'b0),
      .bc_mask    (2'd0),
      .bist_fail  ()
    );
  end

  int error_count = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // REFERENCE
  logic [63:0] expected [$];
  logic        expected_last [$];
  logic [47:0] chip [4][256];

  function automatic logic [15:0] widen(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  function automatic result_t random_result();
    result_t r;
    r = '0;
    r.target.cfg.scene_base = $urandom;
    r.target.cfg.rate_centre = $urandom;
    r.target.cfg.commit_count = 8'($urandom);
    r.target.tag = 16'($urandom);
    r.target.hit_line = 16'($urandom);
    r.target.range_origin = 16'($urandom);
    r.target.azimuth_origin = 16'($urandom);
    r.target.chip_exponent = 8'($urandom);
    r.target.axi_error = 1'($urandom);
    r.target.geometry_error = 1'($urandom);
    r.target.input_saturated = 1'($urandom);
    r.output_exponent = 8'($urandom);
    r.best_pass = 8'($urandom);
    r.centroid_bin = 8'($urandom);
    r.best_rate = $urandom;
    r.best_sharpness = {12'($urandom), 32'($urandom)};
    r.centroid_angle = 16'($urandom);
    r.velocity = 16'($urandom);
    r.azimuth_offset = 16'($urandom);
    r.relocated_line = 16'($urandom);
    r.transform_saturated = 1'($urandom);
    r.phase_saturated = 1'($urandom);
    r.output_saturated = 1'($urandom);
    return r;
  endfunction

  task automatic expect_target(input result_t r);
    logic [63:0] beat;
    logic [47:0] word;
    int          bin;
    int          t;

    beat = '0;
    beat[15:0] = r.target.tag;
    beat[31:16] = r.target.range_origin;
    beat[47:32] = r.target.azimuth_origin;
    beat[55:48] = r.target.cfg.commit_count;
    beat[56] = r.target.axi_error;
    beat[57] = r.target.geometry_error;
    beat[58] = r.target.input_saturated;
    beat[59] = r.transform_saturated;
    beat[60] = r.phase_saturated;
    beat[61] = r.output_saturated;
    expected.push_back(beat);
    beat = '0;
    beat[7:0] = r.target.chip_exponent;
    beat[15:8] = r.output_exponent;
    beat[23:16] = r.best_pass;
    beat[31:24] = r.centroid_bin;
    beat[63:32] = r.best_rate;
    expected.push_back(beat);
    beat = '0;
    beat[43:0] = r.best_sharpness;
    expected.push_back(beat);
    beat = '0;
    beat[15:0] = r.centroid_angle;
    beat[31:16] = r.velocity;
    beat[47:32] = r.azimuth_offset;
    beat[63:48] = r.relocated_line;
    expected.push_back(beat);
    for (int i = 0; i < 4; i++) expected_last.push_back(1'b0);

    for (int j = 0; j < BEATS; j++) begin
      bin = j / BIN_BEATS;
      t = 2 * (j % BIN_BEATS);
      word = chip[bin % 4][(bin / 4) * (N / 2) + t / 2];
      expected.push_back({widen(word[47:36]), widen(word[35:24]),
                          widen(word[23:12]), widen(word[11:0])});
      expected_last.push_back(j == BEATS - 1);
    end
  endtask

  // BANK WRITER
  // Writes one chip as search's pass 18 would, one 24-bit half a cycle in each
  // group, while the drain does not own the bank.
  task automatic write_chip();
    for (int g = 0; g < 4; g++) begin
      for (int a = 0; a < 256; a++) begin
        chip[g][a] = {16'($urandom), 32'($urandom)};
      end
    end
    writer_busy <= 1'b1;
    for (int step = 0; step < 2 * (BEATS / 4); step++) begin
      @(posedge clk);
      if (!out_free) fail("bank written while the drain owns it");
      for (int g = 0; g < 4; g++) begin
        out_en[g] <= 1'b1;
        out_we[g] <= 1'b1;
        out_addr[g] <= 8'(step / 2);
        out_wdata[g] <= step[0] ? {chip[g][step / 2][47:24], 24'hA5A5A5}
                                : {24'h5A5A5A, chip[g][step / 2][23:0]};
        out_wmask[g] <= step[0] ? {{24{1'b1}}, 24'h0} : {24'h0, {24{1'b1}}};
      end
    end
    @(posedge clk);
    for (int g = 0; g < 4; g++) begin
      out_en[g] <= 1'b0;
      out_we[g] <= 1'b0;
    end
    writer_busy <= 1'b0;
  endtask

  // STREAM SINK
  int          ready_pct = 100;
  int          beats_seen = 0;
  int          lasts_seen = 0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  int          first_beat_cycle = -1;
  int          last_beat_cycle = -1;

  always @(posedge clk) begin
    if (rst_n_core) begin
      if (held_valid && (!tvalid || tdata !== held_data || tlast !== held_last)) begin
        fail("stream beat changed before it was taken");
      end
      held_valid <= tvalid && !tready;
      held_data <= tdata;
      held_last <= tlast;

      if (tvalid && tready) begin
        if (expected.size() == 0) begin
          fail("beat with nothing expected");
        end else begin
          if (tdata !== expected[0] || tlast !== expected_last[0]) begin
            fail($sformatf("beat %0d: %h last %b, want %h last %b", beats_seen, tdata, tlast,
                           expected[0], expected_last[0]));
          end
          void'(expected.pop_front());
          void'(expected_last.pop_front());
        end
        if (first_beat_cycle < 0) first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        beats_seen++;
        if (tlast) lasts_seen++;
      end
      tready <= ($urandom % 100) < ready_pct;
    end
  end

  // The memory test waits for an idle engine, so an offered result must count as busy.
  always @(posedge clk) begin
    if (rst_n_core && result_valid && !out_free) fail("result offered while the drain owns the bank");
    if (rst_n_core && result_valid && !busy) fail("drain not busy with a result offered");
  end

  // SEQUENCE
  initial begin
    int unused_seed;
    int seed;
    result_t r;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    unused_seed = $urandom(seed);

    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (!out_free) fail("out_free low after reset");

    for (int k = 0; k < TARGETS; k++) begin
      // first two targets with a ready sink, then back-pressure
      ready_pct = (k < 2) ? 100 : (k == TARGETS - 1) ? 3 : 20 + int'($urandom % 70);
      begin
        int waited;
        waited = 0;
        while (!out_free && waited < TIMEOUT) begin
          @(posedge clk);
          waited++;
        end
        if (!out_free) fail("timeout waiting for out_free");
      end
      write_chip();
      r = random_result();
      expect_target(r);
      @(posedge clk);
      result <= r;
      result_valid <= 1'b1;
      @(posedge clk);
      result_valid <= 1'b0;
      result <= ~r;
      @(posedge clk);
      if (out_free) fail("result not taken");
      if (k == 0) begin
        int waited;
        waited = 0;
        while (lasts_seen < 1 && waited < TIMEOUT) begin
          @(posedge clk);
          waited++;
        end
        if (last_beat_cycle - first_beat_cycle != BEATS + 3) begin
          fail($sformatf("ready sink: %0d cycles from first to last beat, want %0d",
                         last_beat_cycle - first_beat_cycle, BEATS + 3));
        end
      end
    end

    begin
      int waited;
      waited = 0;
      while (expected.size() != 0 && waited < TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
    end
    repeat (10) @(posedge clk);
    if (expected.size() != 0) fail($sformatf("%0d beats never came", expected.size()));
    if (lasts_seen != TARGETS) fail($sformatf("%0d targets ended, want %0d", lasts_seen, TARGETS));
    if (int'(reports_sent) != TARGETS) fail($sformatf("reports_sent %0d", reports_sent));
    if (busy) fail("busy after the last target");
    if (error_count == 0) begin
      $display("drain: PASS %0d targets, %0d beats", TARGETS, beats_seen);
    end else begin
      $display("drain: FAIL %0d errors", error_count);
      $fatal(1, "drain bench failed");
    end
    $finish;
  end

endmodule
