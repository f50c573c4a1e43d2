// Parent that holds the engine as a hard block, every port passed straight through.
module mtr_parent (
  // DETECTOR
  input         det_valid,
  output        det_ready,
  input  [63:0] det_data,

  // AXI4 READ
  output [31:0] m_axi_araddr,
  output [7:0]  m_axi_arlen,
  output        m_axi_arvalid,
  input         m_axi_arready,
  input  [63:0] m_axi_rdata,
  input  [1:0]  m_axi_rresp,
  input         m_axi_rlast,
  input         m_axi_rvalid,
  output        m_axi_rready,

  // STREAM OUT
  output [63:0] m_axis_tdata,
  output        m_axis_tvalid,
  input         m_axis_tready,
  output        m_axis_tlast,

  // CLOCKS AND RESETS
  input         clk,
  input         rst_n,
  input         reg_clk,
  input         reg_rst_n,

  // REGISTER PORT
  input         reg_req,
  input         reg_we,
  input  [5:0]  reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,

  // TEST
  input         test_mode,
  input         scan_en,
  input  [7:0]  scan_in,
  output [7:0]  scan_out,
  input         bist_mode,
  input         bist_start,
  output        bist_done,
  output        bist_fail
);

  mtr_top u_mtr (
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_data(det_data),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
