// Memory BIST controller for all twelve macros (March C- with solid and
// checkerboard backgrounds, then the write-mask step), driving the collars of
// the six mtr_mem_pair instances through the bc_* broadcast lines.
module mtr_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,    // synchronized, decoded (mode_bist)
  input  logic             bist_start,   // synchronized; a rising level starts
  input  logic             engine_idle,
  // collar fail bits: chip_fail[g] from u_chip_pair<g>, out_fail[p] from u_out_pair<p>
  input  logic [3:0][1:0]  chip_fail,
  input  logic [1:0][1:0]  out_fail,
  // status
  output logic             bist_running, // owns the macros
  output logic             bist_done,    // register, drives the port
  output logic             bist_fail,    // register, drives the port
  output logic [11:0]      fail_bits,    // per macro, BIST_STATUS order
  // broadcast lines to every collar
  output logic             bc_clear,
  output logic             bc_hold,
  output logic             bc_en,
  output logic             bc_men,
  output logic             bc_we,
  output logic             bc_re,
  output logic [7:0]       bc_addr,
  output logic             bc_inv,
  output logic             bc_checker,
  output logic [1:0]       bc_mask
);

  // body follows
  assign bist_running = 1'b0;
  assign bist_done    = 1'b0;
  assign bist_fail    = 1'b0;
  assign fail_bits    = {out_fail[1], out_fail[0], chip_fail[3][1], chip_fail[2][1],
                         chip_fail[1][1], chip_fail[0][1], chip_fail[3][0], chip_fail[2][0],
                         chip_fail[1][0], chip_fail[0][0]};
  assign bc_clear = 1'b0;
  assign bc_hold  = 1'b0;
  assign bc_en    = 1'b0;
  assign bc_men   = 1'b0;
  assign bc_we    = 1'b0;
  assign bc_re    = 1'b0;
  assign bc_addr  = '0;
  assign bc_inv   = 1'b0;
  assign bc_checker = 1'b0;
  assign bc_mask  = '0;

endmodule
