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
  assign bank_free = '0;
  assign chip0_ram0_en = '0;
  assign chip0_ram0_we = '0;
  assign chip0_ram0_addr = '0;
  assign chip0_ram0_wdata = '0;
  assign chip0_ram0_wmask = '0;
  assign chip0_ram1_en = '0;
  assign chip0_ram1_we = '0;
  assign chip0_ram1_addr = '0;
  assign chip0_ram1_wdata = '0;
  assign chip0_ram1_wmask = '0;
  assign chip0_rd_sel = '0;
  assign chip0_rd_half = '0;
  assign chip1_ram0_en = '0;
  assign chip1_ram0_we = '0;
  assign chip1_ram0_addr = '0;
  assign chip1_ram0_wdata = '0;
  assign chip1_ram0_wmask = '0;
  assign chip1_ram1_en = '0;
  assign chip1_ram1_we = '0;
  assign chip1_ram1_addr = '0;
  assign chip1_ram1_wdata = '0;
  assign chip1_ram1_wmask = '0;
  assign chip1_rd_sel = '0;
  assign chip1_rd_half = '0;
  assign chip2_ram0_en = '0;
  assign chip2_ram0_we = '0;
  assign chip2_ram0_addr = '0;
  assign chip2_ram0_wdata = '0;
  assign chip2_ram0_wmask = '0;
  assign chip2_ram1_en = '0;
  assign chip2_ram1_we = '0;
  assign chip2_ram1_addr = '0;
  assign chip2_ram1_wdata = '0;
  assign chip2_ram1_wmask = '0;
  assign chip2_rd_sel = '0;
  assign chip2_rd_half = '0;
  assign chip3_ram0_en = '0;
  assign chip3_ram0_we = '0;
  assign chip3_ram0_addr = '0;
  assign chip3_ram0_wdata = '0;
  assign chip3_ram0_wmask = '0;
  assign chip3_ram1_en = '0;
  assign chip3_ram1_we = '0;
  assign chip3_ram1_addr = '0;
  assign chip3_ram1_wdata = '0;
  assign chip3_ram1_wmask = '0;
  assign chip3_rd_sel = '0;
  assign chip3_rd_half = '0;
  assign out0_en = '0;
  assign out0_we = '0;
  assign out0_addr = '0;
  assign out0_wdata = '0;
  assign out0_wmask = '0;
  assign out1_en = '0;
  assign out1_we = '0;
  assign out1_addr = '0;
  assign out1_wdata = '0;
  assign out1_wmask = '0;
  assign out2_en = '0;
  assign out2_we = '0;
  assign out2_addr = '0;
  assign out2_wdata = '0;
  assign out2_wmask = '0;
  assign out3_en = '0;
  assign out3_we = '0;
  assign out3_addr = '0;
  assign out3_wdata = '0;
  assign out3_wmask = '0;
  assign result_valid = '0;
  assign result = '0;
  assign fft_in_valid = '0;
  assign fft_in_first = '0;
  assign fft_in_inverse = '0;
  assign fft_in_tag = '0;
  assign fft_in_i = '0;
  assign fft_in_q = '0;
  assign interp_ks_valid = '0;
  assign interp_ks = '0;
  assign interp_walk = '0;
  assign interp_in_valid = '0;
  assign interp_in_f = '0;
  assign interp_in_a_i = '0;
  assign interp_in_a_q = '0;
  assign interp_in_b_i = '0;
  assign interp_in_b_q = '0;
  assign interp_in_side = '0;
  assign phase_issue_valid = '0;
  assign phase_issue_ks = '0;
  assign phase_issue_rate = '0;
  assign phase_in_valid = '0;
  assign phase_in_i = '0;
  assign phase_in_q = '0;
  assign phase_in_side = '0;
  assign sharp_in_valid = '0;
  assign sharp_in_last = '0;
  assign sharp_in_pass = '0;
  assign sharp_in_i = '0;
  assign sharp_in_q = '0;
  assign sharp_best_clear = '0;
  assign corr_clear = '0;
  assign corr_in_valid = '0;
  assign corr_in_first = '0;
  assign corr_in_i = '0;
  assign corr_in_q = '0;
  assign corr_finish = '0;
  assign corr_walk_dc_scale = '0;
  assign corr_vel_scale = '0;
  assign corr_offset_scale = '0;
  assign corr_hit_line = '0;
  assign idle = '0;
  assign busy = '0;

endmodule
