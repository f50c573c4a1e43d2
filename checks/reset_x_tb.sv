// Four-state reset run: every watched signal must be known once both resets have ended.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real REG_CLK_PERIOD = 20.0;
  localparam real RESET_NS = 200.0;        // above the 160 ns minimum
  localparam int SETTLE_CYCLES = 4;        // synchronizer release and first loads
  localparam int WATCH_CYCLES = 200;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  wire det_ready;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire reg_ack;
  wire bist_done;
  wire bist_fail;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Every input other than the clocks and resets holds an idle, legal level.
  mtr_top dut (
    .det_valid     (1'b0),
    .det_ready     (det_ready),
    .det_data      (64'd0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 8;
  localparam string NAMES [CONTROLS] = '{"det_ready", "m_axi_arvalid", "m_axi_rready",
    "m_axis_tvalid", "m_axis_tlast", "reg_ack", "bist_done", "bist_fail"};

  wire [CONTROLS-1:0] controls = {bist_fail, bist_done, reg_ack, m_axis_tlast, m_axis_tvalid,
                                  m_axi_rready, m_axi_arvalid, det_ready};

  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];

  // SPARE FLOPS
  // The Q of each used spare flop of a final netlist, sampled with the control outputs.
  reset_x_flops flops ();

  int flop_unknown_cycles [];

  task automatic sample(input int cycle);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_cycles[index] == 0) first_unknown[index] = cycle;
        unknown_cycles[index]++;
      end
    end
    for (int index = 0; index < flops.COUNT; index++) begin
      if ($isunknown(flops.values[index])) flop_unknown_cycles[index]++;
    end
  endtask

  // GATED CLOCKS
  // A gate's output is sampled while clk is high, when it shows the gate's latch.
  reset_x_gates gates ();

  int gate_unknown_cycles [gates.COUNT];
  bit watching;

  always @(posedge clk) begin
    #1;
    if (watching) begin
      for (int index = 0; index < gates.COUNT; index++) begin
        if ($isunknown(gates.values[index])) gate_unknown_cycles[index]++;
      end
    end
  end

  // RUN
  // Outputs are sampled on the falling edge of clk, well away from either rising edge.
  initial begin
    int failures;
    flop_unknown_cycles = new[flops.COUNT];
    // The resets fall after time zero, so that the asynchronous clears see an edge.
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    watching = 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] > 0) begin
        failures++;
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d", NAMES[index],
                 unknown_cycles[index], WATCH_CYCLES, first_unknown[index]);
      end else begin
        $display("%s known, %b at the end", NAMES[index], controls[index]);
      end
    end
    begin
      int gates_unknown;
      gates_unknown = 0;
      for (int index = 0; index < gates.COUNT; index++) begin
        if (gate_unknown_cycles[index] > 0) begin
          if (gates_unknown < 10) $display("gated clock %0d unknown in %0d cycles", index,
                                           gate_unknown_cycles[index]);
          gates_unknown++;
        end
      end
      if (gates_unknown > 0) begin
        failures++;
        $display("gated clocks: %0d of %0d unknown", gates_unknown, gates.COUNT);
      end else begin
        $display("gated clocks: %0d of %0d known", gates.COUNT, gates.COUNT);
      end
    end
    if (flops.COUNT > 0) begin
      int flops_unknown;
      flops_unknown = 0;
      for (int index = 0; index < flops.COUNT; index++) begin
        if (flop_unknown_cycles[index] > 0) begin
          $display("spare flop %0d unknown in %0d of %0d cycles", index,
                   flop_unknown_cycles[index], WATCH_CYCLES);
          flops_unknown++;
        end
      end
      if (flops_unknown > 0) begin
        failures++;
        $display("used spare flops: %0d of %0d unknown", flops_unknown, flops.COUNT);
      end else begin
        $display("used spare flops: %0d of %0d known", flops.COUNT, flops.COUNT);
      end
    end
    if (failures == 0) $display("BENCH PASS");
    else $error("BENCH FAIL: %0d control outputs, gated clocks or spare flops unknown after reset",
                failures);
    $finish;
  end

endmodule
