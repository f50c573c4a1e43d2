// Register port: reg_clk side of the four-phase handshake and the register file
// on clk. Only the request and acknowledge levels cross, through mtr_sync.
module mtr_regs (
  // reg_clk side
  input  logic               reg_clk,
  input  logic               reg_rst_n,     // synchronized reg_rst_n
  input  logic               reg_req,
  input  logic               reg_we,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic [31:0]        reg_rdata,
  // clk side
  input  logic               clk,
  input  logic               rst_n,         // synchronized rst_n
  output mtr_pkg::config_t   live_cfg,
  // status
  input  logic               engine_idle,
  input  logic               queue_full,
  input  logic               search_busy,
  input  logic               drain_busy,
  input  logic [7:0]         reports_sent,
  input  logic [11:0]        bist_fail_bits,
  input  logic               bist_done,
  input  logic               bist_fail,
  input  logic               bist_running
);

  // body follows
  assign reg_ack   = 1'b0;
  assign reg_rdata = '0;
  assign live_cfg  = '0;

endmodule
