// Shifts a pseudo-random stream through every scan chain and finds each chain's delay.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MATCH_MIN = 64;           // compared bits that make a delay certain
  localparam real PERIOD = 40.0;           // tester clock

  logic       tester_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  mtr_top dut (
    .det_valid     (1'b0),
    .det_ready     (),
    .det_data      (64'd0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (64'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .clk           (tester_clk),
    .rst_n         (1'b1),
    .reg_clk       (tester_clk),
    .reg_rst_n     (1'b1),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

  // STREAMS
  // Each chain gets its own 32-bit maximal LFSR, so no two windows of its stream agree.
  int unsigned lfsr [CHAINS];
  bit          sent [CHAINS][];
  bit          seen [CHAINS][];

  function automatic int unsigned step(input int unsigned state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Smallest delay at which every later output repeats the input, true or inverted.
  function automatic int find_delay(input int chain, input int cycles, output bit inverted);
    bit agree;
    for (int delay = 1; delay <= cycles - MATCH_MIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        agree = 1'b1;
        for (int t = delay; t < cycles && agree; t++)
          agree = seen[chain][t] == (sent[chain][t - delay] ^ polarity[0]);
        if (agree) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return -1;
  endfunction

  // SHIFT
  int cycles;
  int failures = 0;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= MATCH_MIN) begin
      $display("BENCH FAIL: +cycles=N is missing or too short");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // The output is read and the next input set half a period ahead of each rising edge.
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 2);
      tester_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        lfsr[chain] = step(lfsr[chain]);
        sent[chain][t] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      tester_clk = 1'b1;
    end

    // DELAYS
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int delay;
      delay = find_delay(chain, cycles, inverted);
      $display("chain %0d length %0d %s", chain, delay, inverted ? "inverted" : "true");
      if (delay < 0) failures++;
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d chains pass no stream", failures);
    $finish;
  end

endmodule
