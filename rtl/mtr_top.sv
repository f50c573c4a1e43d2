// Top level of the refocus engine, with every unit wired flat.
module mtr_top
  import mtr_pkg::*;
(
  input  logic        det_valid,
  output logic        det_ready,
  input  logic [63:0] det_data,
  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  localparam int SIDE_W = 9;               // side data through interpolator and phase

  // CLOCKS, RESETS AND MODES
  logic rst_n_core;
  logic reg_rst_n_core;
  logic bist_mode_sync;
  logic bist_start_sync;
  logic mode_bist;
  logic mem_clk;
  logic fetch_busy;
  logic search_busy;
  logic search_idle;
  logic drain_busy;
  logic bist_running;
  logic unused_cg_test_en;                 // the gate cell takes scan_en itself

  mtr_test_ctrl u_test_ctrl (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .fetch_busy      (fetch_busy),
    .search_busy     (search_busy),
    .drain_busy      (drain_busy),
    .bist_running    (bist_running),
    .rst_n_core      (rst_n_core),
    .reg_rst_n_core  (reg_rst_n_core),
    .bist_mode_sync  (bist_mode_sync),
    .bist_start_sync (bist_start_sync),
    .mode_bist       (mode_bist),
    .cg_test_en      (unused_cg_test_en),
    .mem_clk         (mem_clk)
  );

  // Scan chains are stitched in layout, which drives scan_out from then on.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // REGISTER FILE
  config_t     live_cfg;
  logic        queue_full;
  logic        queue_empty;
  logic        engine_idle;
  logic [7:0]  reports_sent;
  logic [11:0] bist_fail_bits;

  assign engine_idle = queue_empty & ~fetch_busy & search_idle & ~drain_busy;

  mtr_regs u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n_core),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .rst_n          (rst_n_core),
    .live_cfg       (live_cfg),
    .engine_idle    (engine_idle),
    .queue_full     (queue_full),
    .search_busy    (search_busy),
    .drain_busy     (drain_busy),
    .reports_sent   (reports_sent),
    .bist_fail_bits (bist_fail_bits),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_running   (bist_running)
  );

  // DESCRIPTOR QUEUE
  logic        desc_valid;
  logic        desc_ready;
  logic [47:0] desc_data;

  mtr_desc_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .bist_mode  (bist_mode_sync),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .queue_full (queue_full),
    .empty      (queue_empty)
  );

  // FETCH
  logic        fill_we;
  logic        fill_bank;
  logic [1:0]  fill_group;
  logic [7:0]  fill_addr;
  logic [47:0] fill_data;
  logic        fill_done;
  target_t     fill_target;
  logic [1:0]  bank_free;

  mtr_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n_core),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .live_cfg      (live_cfg),
    .bank_free     (bank_free),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .fill_we       (fill_we),
    .fill_bank     (fill_bank),
    .fill_group    (fill_group),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_target   (fill_target),
    .busy          (fetch_busy)
  );

  // SEARCH
  logic        chip0_ram0_en;
  logic        chip0_ram0_we;
  logic [7:0]  chip0_ram0_addr;
  logic [47:0] chip0_ram0_wdata;
  logic [47:0] chip0_ram0_wmask;
  logic        chip0_ram1_en;
  logic        chip0_ram1_we;
  logic [7:0]  chip0_ram1_addr;
  logic [47:0] chip0_ram1_wdata;
  logic [47:0] chip0_ram1_wmask;
  logic        chip0_rd_sel;
  logic        chip0_rd_half;
  logic [23:0] chip0_rd_sample;
  logic        chip1_ram0_en;
  logic        chip1_ram0_we;
  logic [7:0]  chip1_ram0_addr;
  logic [47:0] chip1_ram0_wdata;
  logic [47:0] chip1_ram0_wmask;
  logic        chip1_ram1_en;
  logic        chip1_ram1_we;
  logic [7:0]  chip1_ram1_addr;
  logic [47:0] chip1_ram1_wdata;
  logic [47:0] chip1_ram1_wmask;
  logic        chip1_rd_sel;
  logic        chip1_rd_half;
  logic [23:0] chip1_rd_sample;
  logic        chip2_ram0_en;
  logic        chip2_ram0_we;
  logic [7:0]  chip2_ram0_addr;
  logic [47:0] chip2_ram0_wdata;
  logic [47:0] chip2_ram0_wmask;
  logic        chip2_ram1_en;
  logic        chip2_ram1_we;
  logic [7:0]  chip2_ram1_addr;
  logic [47:0] chip2_ram1_wdata;
  logic [47:0] chip2_ram1_wmask;
  logic        chip2_rd_sel;
  logic        chip2_rd_half;
  logic [23:0] chip2_rd_sample;
  logic        chip3_ram0_en;
  logic        chip3_ram0_we;
  logic [7:0]  chip3_ram0_addr;
  logic [47:0] chip3_ram0_wdata;
  logic [47:0] chip3_ram0_wmask;
  logic        chip3_ram1_en;
  logic        chip3_ram1_we;
  logic [7:0]  chip3_ram1_addr;
  logic [47:0] chip3_ram1_wdata;
  logic [47:0] chip3_ram1_wmask;
  logic        chip3_rd_sel;
  logic        chip3_rd_half;
  logic [23:0] chip3_rd_sample;
  logic        out0_en;
  logic        out0_we;
  logic [7:0]  out0_addr;
  logic [47:0] out0_wdata;
  logic [47:0] out0_wmask;
  logic        out1_en;
  logic        out1_we;
  logic [7:0]  out1_addr;
  logic [47:0] out1_wdata;
  logic [47:0] out1_wmask;
  logic        out2_en;
  logic        out2_we;
  logic [7:0]  out2_addr;
  logic [47:0] out2_wdata;
  logic [47:0] out2_wmask;
  logic        out3_en;
  logic        out3_we;
  logic [7:0]  out3_addr;
  logic [47:0] out3_wdata;
  logic [47:0] out3_wmask;
  logic                      out_free;
  logic                      result_valid;
  result_t                   result;

  logic                      fft_in_valid;
  logic                      fft_in_first;
  logic                      fft_in_inverse;
  logic [7:0]                fft_in_tag;
  logic signed [11:0]        fft_in_i;
  logic signed [11:0]        fft_in_q;
  logic                      fft_out_valid;
  logic                      fft_out_first;
  logic                      fft_out_inverse;
  logic [7:0]                fft_out_tag;
  logic signed [14:0]        fft_out_i;
  logic signed [14:0]        fft_out_q;
  logic                      fft_out_sat;

  logic                      interp_ks_valid;
  logic signed [LOG2N-1:0]   interp_ks;
  logic signed [15:0]        interp_walk;
  logic                      interp_shift_valid;
  logic signed [LOG2N+3:0]   interp_shift_m;
  logic [5:0]                interp_shift_f;
  logic                      interp_in_valid;
  logic [5:0]                interp_in_f;
  logic signed [11:0]        interp_in_a_i;
  logic signed [11:0]        interp_in_a_q;
  logic signed [11:0]        interp_in_b_i;
  logic signed [11:0]        interp_in_b_q;
  logic [SIDE_W-1:0]         interp_in_side;
  logic                      interp_out_valid;
  logic signed [11:0]        interp_out_i;
  logic signed [11:0]        interp_out_q;
  logic [SIDE_W-1:0]         interp_out_side;

  logic                      phase_issue_valid;
  logic signed [LOG2N-1:0]   phase_issue_ks;
  logic [31:0]               phase_issue_rate;
  logic                      phase_in_valid;
  logic signed [11:0]        phase_in_i;
  logic signed [11:0]        phase_in_q;
  logic [SIDE_W-1:0]         phase_in_side;
  logic                      phase_out_valid;
  logic signed [11:0]        phase_out_i;
  logic signed [11:0]        phase_out_q;
  logic                      phase_out_sat;
  logic [SIDE_W-1:0]         phase_out_side;

  logic                      sharp_in_valid;
  logic                      sharp_in_last;
  logic [4:0]                sharp_in_pass;
  logic signed [14:0]        sharp_in_i;
  logic signed [14:0]        sharp_in_q;
  logic                      sharp_best_clear;
  logic                      sharp_result_valid;
  logic [4:0]                sharp_result_pass;
  logic [43:0]               sharp_result_sharpness;
  logic [14:0]               sharp_result_peak;
  logic [4:0]                sharp_best_pass;
  logic [43:0]               sharp_best_sharpness;
  logic [14:0]               sharp_best_peak;

  logic                      corr_clear;
  logic                      corr_in_valid;
  logic                      corr_in_first;
  logic signed [11:0]        corr_in_i;
  logic signed [11:0]        corr_in_q;
  logic                      corr_finish;
  logic [15:0]               corr_walk_dc_scale;
  logic [15:0]               corr_vel_scale;
  logic [15:0]               corr_offset_scale;
  logic [15:0]               corr_hit_line;
  logic                      corr_result_valid;
  logic [15:0]               corr_angle;
  logic [7:0]                corr_centroid_bin;
  logic [15:0]               corr_walk_dc;
  logic [15:0]               corr_velocity;
  logic [15:0]               corr_azimuth_offset;
  logic [15:0]               corr_relocated_line;

  mtr_search #(.SIDE_W(SIDE_W)) u_search (
    .clk                         (clk),
    .rst_n                       (rst_n_core),
    .fill_we                     (fill_we),
    .fill_bank                   (fill_bank),
    .fill_group                  (fill_group),
    .fill_addr                   (fill_addr),
    .fill_data                   (fill_data),
    .fill_done                   (fill_done),
    .fill_target                 (fill_target),
    .bank_free                   (bank_free),
    .chip0_ram0_en              (chip0_ram0_en),
    .chip0_ram0_we              (chip0_ram0_we),
    .chip0_ram0_addr            (chip0_ram0_addr),
    .chip0_ram0_wdata           (chip0_ram0_wdata),
    .chip0_ram0_wmask           (chip0_ram0_wmask),
    .chip0_ram1_en              (chip0_ram1_en),
    .chip0_ram1_we              (chip0_ram1_we),
    .chip0_ram1_addr            (chip0_ram1_addr),
    .chip0_ram1_wdata           (chip0_ram1_wdata),
    .chip0_ram1_wmask           (chip0_ram1_wmask),
    .chip0_rd_sel               (chip0_rd_sel),
    .chip0_rd_half              (chip0_rd_half),
    .chip0_rd_sample            (chip0_rd_sample),
    .chip1_ram0_en              (chip1_ram0_en),
    .chip1_ram0_we              (chip1_ram0_we),
    .chip1_ram0_addr            (chip1_ram0_addr),
    .chip1_ram0_wdata           (chip1_ram0_wdata),
    .chip1_ram0_wmask           (chip1_ram0_wmask),
    .chip1_ram1_en              (chip1_ram1_en),
    .chip1_ram1_we              (chip1_ram1_we),
    .chip1_ram1_addr            (chip1_ram1_addr),
    .chip1_ram1_wdata           (chip1_ram1_wdata),
    .chip1_ram1_wmask           (chip1_ram1_wmask),
    .chip1_rd_sel               (chip1_rd_sel),
    .chip1_rd_half              (chip1_rd_half),
    .chip1_rd_sample            (chip1_rd_sample),
    .chip2_ram0_en              (chip2_ram0_en),
    .chip2_ram0_we              (chip2_ram0_we),
    .chip2_ram0_addr            (chip2_ram0_addr),
    .chip2_ram0_wdata           (chip2_ram0_wdata),
    .chip2_ram0_wmask           (chip2_ram0_wmask),
    .chip2_ram1_en              (chip2_ram1_en),
    .chip2_ram1_we              (chip2_ram1_we),
    .chip2_ram1_addr            (chip2_ram1_addr),
    .chip2_ram1_wdata           (chip2_ram1_wdata),
    .chip2_ram1_wmask           (chip2_ram1_wmask),
    .chip2_rd_sel               (chip2_rd_sel),
    .chip2_rd_half              (chip2_rd_half),
    .chip2_rd_sample            (chip2_rd_sample),
    .chip3_ram0_en              (chip3_ram0_en),
    .chip3_ram0_we              (chip3_ram0_we),
    .chip3_ram0_addr            (chip3_ram0_addr),
    .chip3_ram0_wdata           (chip3_ram0_wdata),
    .chip3_ram0_wmask           (chip3_ram0_wmask),
    .chip3_ram1_en              (chip3_ram1_en),
    .chip3_ram1_we              (chip3_ram1_we),
    .chip3_ram1_addr            (chip3_ram1_addr),
    .chip3_ram1_wdata           (chip3_ram1_wdata),
    .chip3_ram1_wmask           (chip3_ram1_wmask),
    .chip3_rd_sel               (chip3_rd_sel),
    .chip3_rd_half              (chip3_rd_half),
    .chip3_rd_sample            (chip3_rd_sample),
    .out0_en                    (out0_en),
    .out0_we                    (out0_we),
    .out0_addr                  (out0_addr),
    .out0_wdata                 (out0_wdata),
    .out0_wmask                 (out0_wmask),
    .out1_en                    (out1_en),
    .out1_we                    (out1_we),
    .out1_addr                  (out1_addr),
    .out1_wdata                 (out1_wdata),
    .out1_wmask                 (out1_wmask),
    .out2_en                    (out2_en),
    .out2_we                    (out2_we),
    .out2_addr                  (out2_addr),
    .out2_wdata                 (out2_wdata),
    .out2_wmask                 (out2_wmask),
    .out3_en                    (out3_en),
    .out3_we                    (out3_we),
    .out3_addr                  (out3_addr),
    .out3_wdata                 (out3_wdata),
    .out3_wmask                 (out3_wmask),
    .out_free                    (out_free),
    .result_valid                (result_valid),
    .result                      (result),
    .fft_in_valid                (fft_in_valid),
    .fft_in_first                (fft_in_first),
    .fft_in_inverse              (fft_in_inverse),
    .fft_in_tag                  (fft_in_tag),
    .fft_in_i                    (fft_in_i),
    .fft_in_q                    (fft_in_q),
    .fft_out_valid               (fft_out_valid),
    .fft_out_first               (fft_out_first),
    .fft_out_inverse             (fft_out_inverse),
    .fft_out_tag                 (fft_out_tag),
    .fft_out_i                   (fft_out_i),
    .fft_out_q                   (fft_out_q),
    .fft_out_sat                 (fft_out_sat),
    .interp_ks_valid             (interp_ks_valid),
    .interp_ks                   (interp_ks),
    .interp_walk                 (interp_walk),
    .interp_shift_valid          (interp_shift_valid),
    .interp_shift_m              (interp_shift_m),
    .interp_shift_f              (interp_shift_f),
    .interp_in_valid             (interp_in_valid),
    .interp_in_f                 (interp_in_f),
    .interp_in_a_i               (interp_in_a_i),
    .interp_in_a_q               (interp_in_a_q),
    .interp_in_b_i               (interp_in_b_i),
    .interp_in_b_q               (interp_in_b_q),
    .interp_in_side              (interp_in_side),
    .interp_out_valid            (interp_out_valid),
    .interp_out_i                (interp_out_i),
    .interp_out_q                (interp_out_q),
    .interp_out_side             (interp_out_side),
    .phase_issue_valid           (phase_issue_valid),
    .phase_issue_ks              (phase_issue_ks),
    .phase_issue_rate            (phase_issue_rate),
    .phase_in_valid              (phase_in_valid),
    .phase_in_i                  (phase_in_i),
    .phase_in_q                  (phase_in_q),
    .phase_in_side               (phase_in_side),
    .phase_out_valid             (phase_out_valid),
    .phase_out_i                 (phase_out_i),
    .phase_out_q                 (phase_out_q),
    .phase_out_sat               (phase_out_sat),
    .phase_out_side              (phase_out_side),
    .sharp_in_valid              (sharp_in_valid),
    .sharp_in_last               (sharp_in_last),
    .sharp_in_pass               (sharp_in_pass),
    .sharp_in_i                  (sharp_in_i),
    .sharp_in_q                  (sharp_in_q),
    .sharp_best_clear            (sharp_best_clear),
    .sharp_result_valid          (sharp_result_valid),
    .sharp_result_pass           (sharp_result_pass),
    .sharp_result_sharpness      (sharp_result_sharpness),
    .sharp_result_peak           (sharp_result_peak),
    .sharp_best_pass             (sharp_best_pass),
    .sharp_best_sharpness        (sharp_best_sharpness),
    .sharp_best_peak             (sharp_best_peak),
    .corr_clear                  (corr_clear),
    .corr_in_valid               (corr_in_valid),
    .corr_in_first               (corr_in_first),
    .corr_in_i                   (corr_in_i),
    .corr_in_q                   (corr_in_q),
    .corr_finish                 (corr_finish),
    .corr_walk_dc_scale          (corr_walk_dc_scale),
    .corr_vel_scale              (corr_vel_scale),
    .corr_offset_scale           (corr_offset_scale),
    .corr_hit_line               (corr_hit_line),
    .corr_result_valid           (corr_result_valid),
    .corr_angle                  (corr_angle),
    .corr_centroid_bin           (corr_centroid_bin),
    .corr_walk_dc                (corr_walk_dc),
    .corr_velocity               (corr_velocity),
    .corr_azimuth_offset         (corr_azimuth_offset),
    .corr_relocated_line         (corr_relocated_line),
    .idle                        (search_idle),
    .busy                        (search_busy)
  );

  // DATAPATH
  mtr_fft #(.TAG_W(8)) u_fft (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .in_valid    (fft_in_valid),
    .in_first    (fft_in_first),
    .in_inverse  (fft_in_inverse),
    .in_tag      (fft_in_tag),
    .in_i        (fft_in_i),
    .in_q        (fft_in_q),
    .out_valid   (fft_out_valid),
    .out_first   (fft_out_first),
    .out_inverse (fft_out_inverse),
    .out_tag     (fft_out_tag),
    .out_i       (fft_out_i),
    .out_q       (fft_out_q),
    .out_sat     (fft_out_sat)
  );

  mtr_interp #(.SIDE_W(SIDE_W)) u_interp (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .ks_valid    (interp_ks_valid),
    .ks          (interp_ks),
    .walk        (interp_walk),
    .shift_valid (interp_shift_valid),
    .shift_m     (interp_shift_m),
    .shift_f     (interp_shift_f),
    .in_valid    (interp_in_valid),
    .in_f        (interp_in_f),
    .in_a_i      (interp_in_a_i),
    .in_a_q      (interp_in_a_q),
    .in_b_i      (interp_in_b_i),
    .in_b_q      (interp_in_b_q),
    .in_side     (interp_in_side),
    .out_valid   (interp_out_valid),
    .out_i       (interp_out_i),
    .out_q       (interp_out_q),
    .out_side    (interp_out_side)
  );

  mtr_phase #(.SIDE_W(SIDE_W)) u_phase (
    .clk         (clk),
    .rst_n       (rst_n_core),
    .issue_valid (phase_issue_valid),
    .issue_ks    (phase_issue_ks),
    .issue_rate  (phase_issue_rate),
    .in_valid    (phase_in_valid),
    .in_i        (phase_in_i),
    .in_q        (phase_in_q),
    .in_side     (phase_in_side),
    .out_valid   (phase_out_valid),
    .out_i       (phase_out_i),
    .out_q       (phase_out_q),
    .out_sat     (phase_out_sat),
    .out_side    (phase_out_side)
  );

  mtr_sharp u_sharp (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .in_valid         (sharp_in_valid),
    .in_last          (sharp_in_last),
    .in_pass          (sharp_in_pass),
    .in_i             (sharp_in_i),
    .in_q             (sharp_in_q),
    .best_clear       (sharp_best_clear),
    .result_valid     (sharp_result_valid),
    .result_pass      (sharp_result_pass),
    .result_sharpness (sharp_result_sharpness),
    .result_peak      (sharp_result_peak),
    .best_pass        (sharp_best_pass),
    .best_sharpness   (sharp_best_sharpness),
    .best_peak        (sharp_best_peak)
  );

  mtr_corr u_corr (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .clear          (corr_clear),
    .in_valid       (corr_in_valid),
    .in_first       (corr_in_first),
    .in_i           (corr_in_i),
    .in_q           (corr_in_q),
    .finish         (corr_finish),
    .walk_dc_scale  (corr_walk_dc_scale),
    .vel_scale      (corr_vel_scale),
    .offset_scale   (corr_offset_scale),
    .hit_line       (corr_hit_line),
    .result_valid   (corr_result_valid),
    .angle          (corr_angle),
    .centroid_bin   (corr_centroid_bin),
    .walk_dc        (corr_walk_dc),
    .velocity       (corr_velocity),
    .azimuth_offset (corr_azimuth_offset),
    .relocated_line (corr_relocated_line)
  );

  // DRAIN
  logic        pair0_ram0_en;
  logic        pair0_ram0_we;
  logic [7:0]  pair0_ram0_addr;
  logic [47:0] pair0_ram0_wdata;
  logic [47:0] pair0_ram0_wmask;
  logic        pair0_ram1_en;
  logic        pair0_ram1_we;
  logic [7:0]  pair0_ram1_addr;
  logic [47:0] pair0_ram1_wdata;
  logic [47:0] pair0_ram1_wmask;
  logic        pair0_rd_sel;
  logic [47:0] pair0_rd_word;
  logic        pair1_ram0_en;
  logic        pair1_ram0_we;
  logic [7:0]  pair1_ram0_addr;
  logic [47:0] pair1_ram0_wdata;
  logic [47:0] pair1_ram0_wmask;
  logic        pair1_ram1_en;
  logic        pair1_ram1_we;
  logic [7:0]  pair1_ram1_addr;
  logic [47:0] pair1_ram1_wdata;
  logic [47:0] pair1_ram1_wmask;
  logic        pair1_rd_sel;
  logic [47:0] pair1_rd_word;

  mtr_drain u_drain (
    .clk              (clk),
    .rst_n            (rst_n_core),
    .result_valid     (result_valid),
    .result           (result),
    .out_free         (out_free),
    .out0_en          (out0_en),
    .out0_we          (out0_we),
    .out0_addr        (out0_addr),
    .out0_wdata       (out0_wdata),
    .out0_wmask       (out0_wmask),
    .out1_en          (out1_en),
    .out1_we          (out1_we),
    .out1_addr        (out1_addr),
    .out1_wdata       (out1_wdata),
    .out1_wmask       (out1_wmask),
    .out2_en          (out2_en),
    .out2_we          (out2_we),
    .out2_addr        (out2_addr),
    .out2_wdata       (out2_wdata),
    .out2_wmask       (out2_wmask),
    .out3_en          (out3_en),
    .out3_we          (out3_we),
    .out3_addr        (out3_addr),
    .out3_wdata       (out3_wdata),
    .out3_wmask       (out3_wmask),
    .pair0_ram0_en    (pair0_ram0_en),
    .pair0_ram0_we    (pair0_ram0_we),
    .pair0_ram0_addr  (pair0_ram0_addr),
    .pair0_ram0_wdata (pair0_ram0_wdata),
    .pair0_ram0_wmask (pair0_ram0_wmask),
    .pair0_ram1_en    (pair0_ram1_en),
    .pair0_ram1_we    (pair0_ram1_we),
    .pair0_ram1_addr  (pair0_ram1_addr),
    .pair0_ram1_wdata (pair0_ram1_wdata),
    .pair0_ram1_wmask (pair0_ram1_wmask),
    .pair0_rd_sel   (pair0_rd_sel),
    .pair0_rd_word  (pair0_rd_word),
    .pair1_ram0_en    (pair1_ram0_en),
    .pair1_ram0_we    (pair1_ram0_we),
    .pair1_ram0_addr  (pair1_ram0_addr),
    .pair1_ram0_wdata (pair1_ram0_wdata),
    .pair1_ram0_wmask (pair1_ram0_wmask),
    .pair1_ram1_en    (pair1_ram1_en),
    .pair1_ram1_we    (pair1_ram1_we),
    .pair1_ram1_addr  (pair1_ram1_addr),
    .pair1_ram1_wdata (pair1_ram1_wdata),
    .pair1_ram1_wmask (pair1_ram1_wmask),
    .pair1_rd_sel   (pair1_rd_sel),
    .pair1_rd_word  (pair1_rd_word),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .reports_sent     (reports_sent),
    .busy             (drain_busy)
  );

  // MEMORY TEST
  logic [3:0][1:0] chip_fail;
  logic [1:0][1:0] out_fail;
  logic            bc_clear;
  logic            bc_hold;
  logic            bc_en;
  logic            bc_men;
  logic            bc_we;
  logic            bc_re;
  logic [7:0]      bc_addr;
  logic            bc_inv;
  logic            bc_checker;
  logic [1:0]      bc_mask;

  mtr_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .bist_mode    (mode_bist),
    .bist_start   (bist_start_sync),
    .engine_idle  (engine_idle),
    .chip_fail    (chip_fail),
    .out_fail     (out_fail),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .fail_bits    (bist_fail_bits),
    .bc_clear     (bc_clear),
    .bc_hold      (bc_hold),
    .bc_en        (bc_en),
    .bc_men       (bc_men),
    .bc_we        (bc_we),
    .bc_re        (bc_re),
    .bc_addr      (bc_addr),
    .bc_inv       (bc_inv),
    .bc_checker   (bc_checker),
    .bc_mask      (bc_mask)
  );

  // MEMORY PAIRS
  logic [3:0][47:0] unused_chip_word;       // chip pairs deliver samples only
  logic [1:0][23:0] unused_out_sample;      // output pairs deliver words only

  mtr_mem_pair #(.OUTPUT(1'b0)) u_chip_pair0 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (chip0_ram0_en),
    .ram0_we    (chip0_ram0_we),
    .ram0_addr  (chip0_ram0_addr),
    .ram0_wdata (chip0_ram0_wdata),
    .ram0_wmask (chip0_ram0_wmask),
    .ram1_en    (chip0_ram1_en),
    .ram1_we    (chip0_ram1_we),
    .ram1_addr  (chip0_ram1_addr),
    .ram1_wdata (chip0_ram1_wdata),
    .ram1_wmask (chip0_ram1_wmask),
    .rd_sel     (chip0_rd_sel),
    .rd_half    (chip0_rd_half),
    .rd_word    (unused_chip_word[0]),
    .rd_sample  (chip0_rd_sample),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (chip_fail[0])
  );

  mtr_mem_pair #(.OUTPUT(1'b0)) u_chip_pair1 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (chip1_ram0_en),
    .ram0_we    (chip1_ram0_we),
    .ram0_addr  (chip1_ram0_addr),
    .ram0_wdata (chip1_ram0_wdata),
    .ram0_wmask (chip1_ram0_wmask),
    .ram1_en    (chip1_ram1_en),
    .ram1_we    (chip1_ram1_we),
    .ram1_addr  (chip1_ram1_addr),
    .ram1_wdata (chip1_ram1_wdata),
    .ram1_wmask (chip1_ram1_wmask),
    .rd_sel     (chip1_rd_sel),
    .rd_half    (chip1_rd_half),
    .rd_word    (unused_chip_word[1]),
    .rd_sample  (chip1_rd_sample),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (chip_fail[1])
  );

  mtr_mem_pair #(.OUTPUT(1'b0)) u_chip_pair2 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (chip2_ram0_en),
    .ram0_we    (chip2_ram0_we),
    .ram0_addr  (chip2_ram0_addr),
    .ram0_wdata (chip2_ram0_wdata),
    .ram0_wmask (chip2_ram0_wmask),
    .ram1_en    (chip2_ram1_en),
    .ram1_we    (chip2_ram1_we),
    .ram1_addr  (chip2_ram1_addr),
    .ram1_wdata (chip2_ram1_wdata),
    .ram1_wmask (chip2_ram1_wmask),
    .rd_sel     (chip2_rd_sel),
    .rd_half    (chip2_rd_half),
    .rd_word    (unused_chip_word[2]),
    .rd_sample  (chip2_rd_sample),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (chip_fail[2])
  );

  mtr_mem_pair #(.OUTPUT(1'b0)) u_chip_pair3 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (chip3_ram0_en),
    .ram0_we    (chip3_ram0_we),
    .ram0_addr  (chip3_ram0_addr),
    .ram0_wdata (chip3_ram0_wdata),
    .ram0_wmask (chip3_ram0_wmask),
    .ram1_en    (chip3_ram1_en),
    .ram1_we    (chip3_ram1_we),
    .ram1_addr  (chip3_ram1_addr),
    .ram1_wdata (chip3_ram1_wdata),
    .ram1_wmask (chip3_ram1_wmask),
    .rd_sel     (chip3_rd_sel),
    .rd_half    (chip3_rd_half),
    .rd_word    (unused_chip_word[3]),
    .rd_sample  (chip3_rd_sample),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (chip_fail[3])
  );

  mtr_mem_pair #(.OUTPUT(1'b1)) u_out_pair0 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (pair0_ram0_en),
    .ram0_we    (pair0_ram0_we),
    .ram0_addr  (pair0_ram0_addr),
    .ram0_wdata (pair0_ram0_wdata),
    .ram0_wmask (pair0_ram0_wmask),
    .ram1_en    (pair0_ram1_en),
    .ram1_we    (pair0_ram1_we),
    .ram1_addr  (pair0_ram1_addr),
    .ram1_wdata (pair0_ram1_wdata),
    .ram1_wmask (pair0_ram1_wmask),
    .rd_sel     (pair0_rd_sel),
    .rd_half    (1'b0),
    .rd_word    (pair0_rd_word),
    .rd_sample  (unused_out_sample[0]),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (out_fail[0])
  );

  mtr_mem_pair #(.OUTPUT(1'b1)) u_out_pair1 (
    .clk        (clk),
    .mem_clk    (mem_clk),
    .rst_n      (rst_n_core),
    .ram0_en    (pair1_ram0_en),
    .ram0_we    (pair1_ram0_we),
    .ram0_addr  (pair1_ram0_addr),
    .ram0_wdata (pair1_ram0_wdata),
    .ram0_wmask (pair1_ram0_wmask),
    .ram1_en    (pair1_ram1_en),
    .ram1_we    (pair1_ram1_we),
    .ram1_addr  (pair1_ram1_addr),
    .ram1_wdata (pair1_ram1_wdata),
    .ram1_wmask (pair1_ram1_wmask),
    .rd_sel     (pair1_rd_sel),
    .rd_half    (1'b0),
    .rd_word    (pair1_rd_word),
    .rd_sample  (unused_out_sample[1]),
    .bc_clear   (bc_clear),
    .bc_hold    (bc_hold),
    .bc_en      (bc_en),
    .bc_men     (bc_men),
    .bc_we      (bc_we),
    .bc_re      (bc_re),
    .bc_addr    (bc_addr),
    .bc_inv     (bc_inv),
    .bc_checker (bc_checker),
    .bc_mask    (bc_mask),
    .bist_fail  (out_fail[1])
  );

endmodule
