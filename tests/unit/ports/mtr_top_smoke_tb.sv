// Smoke run of the whole engine: configure, send one descriptor, and take the report and chip.
`timescale 1ns/1ps
module mtr_top_smoke_tb;

  localparam int CHIP_BEATS = mtr_pkg::N * mtr_pkg::R / 2;
  localparam int TIMEOUT = 120000;         // clk cycles
  localparam logic [31:0] SCENE_BASE = 32'h1000_0000;
  localparam logic [31:0] SCENE_STRIDE = 32'h0000_1000;
  localparam int SCENE_BINS = 256;
  localparam int SCENE_LINES = 1024;
  localparam int TARGET_BIN = 100;
  localparam int TARGET_LINE = 500;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  always #3.759 clk = ~clk;
  always #10 reg_clk = ~reg_clk;

  // DEVICE UNDER TEST
  logic        det_valid = 1'b0;
  logic        det_ready;
  logic [63:0] det_data = '0;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic        arvalid;
  logic        arready = 1'b0;
  logic [63:0] rdata = '0;
  logic [1:0]  rresp = '0;
  logic        rlast = 1'b0;
  logic        rvalid = 1'b0;
  logic        rready;
  logic [63:0] tdata;
  logic        tvalid;
  logic        tready = 1'b0;
  logic        tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic        bist_done;
  logic        bist_fail;

  mtr_top dut (
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .m_axis_tdata  (tdata),
    .m_axis_tvalid (tvalid),
    .m_axis_tready (tready),
    .m_axis_tlast  (tlast),
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_start    (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  int error_count = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // SCENE
  // A point target with a quadratic phase along azimuth, so that the search
  // has something to refocus, on a weak deterministic background.
  function automatic logic [31:0] scene_word(input logic [31:0] address);
    logic [31:0] offset;
    int          bin;
    int          line;
    int          d;
    real         phase;
    int          i;
    int          q;
    offset = address - SCENE_BASE;
    bin = int'(offset / SCENE_STRIDE);
    line = int'((offset % SCENE_STRIDE) / 4);
    d = line - TARGET_LINE;
    i = int'((offset * 32'h9E3779B1) >> 27) - 16;
    q = int'((offset * 32'h85EBCA6B) >> 27) - 16;
    if (bin == TARGET_BIN && d > -24 && d < 24) begin
      phase = 0.004 * real'(d * d);
      i += int'(3000.0 * $cos(phase));
      q += int'(3000.0 * $sin(phase));
    end
    return {16'(q), 16'(i)};
  endfunction

  // AXI READ SLAVE
  logic [31:0] burst_address [$];
  int          burst_beats [$];
  int          beat = 0;
  int          bursts = 0;

  always @(posedge clk) begin
    if (rvalid && rready) begin
      beat++;
      if (beat == burst_beats[0]) begin
        void'(burst_address.pop_front());
        void'(burst_beats.pop_front());
        beat = 0;
      end
    end
    if (arvalid && arready) begin
      burst_address.push_back(araddr);
      burst_beats.push_back(int'(arlen) + 1);
      bursts++;
    end
    arready <= ($urandom % 4) != 0;
    if (!(rvalid && !rready)) begin
      if (burst_address.size() != 0 && ($urandom % 4) != 0) begin
        logic [31:0] address;
        address = burst_address[0] + 32'(8 * beat);
        rvalid <= 1'b1;
        rdata <= {scene_word(address + 32'd4), scene_word(address)};
        rresp <= 2'b00;
        rlast <= beat == burst_beats[0] - 1;
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end

  // STREAM SINK
  logic [63:0] report [4];
  int          beats = 0;
  int          lasts = 0;
  int          first_beat_cycle = 0;
  longint      chip_energy = 0;
  int          chip_peak = 0;

  function automatic int widened(input logic [15:0] value);
    if (value[15:11] != {5{value[11]}}) return 99999;
    return int'(signed'(value));
  endfunction

  always @(posedge clk) begin
    tready <= ($urandom % 8) != 0;
    if (tvalid && tready) begin
      if (beats < 4) begin
        report[beats] = tdata;
        if (beats == 0) first_beat_cycle = cycle;
      end else begin
        for (int s = 0; s < 4; s++) begin
          int v;
          v = widened(tdata[16*s +: 16]);
          if (v == 99999) fail($sformatf("chip beat %0d not sign-extended", beats - 4));
          chip_energy += longint'(v * v);
          if (v > chip_peak) chip_peak = v;
          if (-v > chip_peak) chip_peak = -v;
        end
      end
      if (tlast !== (beats == CHIP_BEATS + 3)) fail($sformatf("tlast %b on beat %0d", tlast, beats));
      if (tlast) lasts++;
      beats++;
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (waited >= 100) begin
      fail($sformatf("register access at %02h not acknowledged", address));
      $fatal(1, "smoke run failed");
    end
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    reg_access(1'b1, address, data, unused_data);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  initial begin
    logic [31:0] value;
    int          waited;

    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    if (det_ready !== 1'b1) fail("det_ready low after reset");

    reg_read(6'h00, value);
    $display("ID          %08h", value);
    if (value !== 32'h4D54_5201) fail("ID");
    reg_write(6'h02, SCENE_BASE);
    reg_write(6'h03, SCENE_STRIDE);
    reg_write(6'h04, {16'(SCENE_LINES), 16'(SCENE_BINS)});
    reg_write(6'h05, 32'h0008_0000);
    reg_write(6'h06, 32'h0004_0000);
    reg_write(6'h07, 32'h0000_0100);
    reg_write(6'h08, 32'h0000_0800);
    reg_write(6'h09, 32'h0000_1000);
    reg_write(6'h0A, 32'h0000_2000);
    reg_write(6'h0B, 32'h0);
    reg_read(6'h0B, value);
    $display("COMMIT      %0d", value[7:0]);

    @(posedge clk);
    det_data <= {16'hFFFF, 16'h5A17, 16'(TARGET_LINE), 16'(TARGET_BIN)};
    det_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(det_valid && det_ready) && waited < 1000);
    det_valid <= 1'b0;
    if (waited >= 1000) begin
      fail("descriptor not taken");
      $fatal(1, "smoke run failed");
    end
    $display("descriptor taken at cycle %0d", cycle);

    waited = 0;
    while (lasts == 0 && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (lasts == 0) fail($sformatf("no report after %0d cycles (%0d beats, %0d bursts)", waited,
                                   beats, bursts));
    repeat (20) @(posedge clk);

    $display("report out: first beat at cycle %0d, last beat at cycle %0d, %0d beats, %0d bursts",
             first_beat_cycle, cycle - 20, beats, bursts);
    $display("beat 0      %016h", report[0]);
    $display("beat 1      %016h", report[1]);
    $display("beat 2      %016h", report[2]);
    $display("beat 3      %016h", report[3]);
    $display("tag %04h r0 %0d a0 %0d commit %0d flags %02h", report[0][15:0], report[0][31:16],
             report[0][47:32], report[0][55:48], report[0][63:56]);
    $display("chip exponent %0d output exponent %0d best pass %0d centroid bin %0d best rate %08h",
             signed'(report[1][7:0]), report[1][15:8], report[1][23:16], report[1][31:24],
             report[1][63:32]);
    $display("sharpness %0d angle %0d velocity %0d offset %0d relocated line %0d",
             report[2][43:0], signed'(report[3][15:0]), signed'(report[3][31:16]),
             signed'(report[3][47:32]), report[3][63:48]);
    $display("chip peak %0d, energy %0d", chip_peak, chip_energy);

    if (beats != CHIP_BEATS + 4) fail($sformatf("%0d beats", beats));
    if (report[0][15:0] !== 16'h5A17) fail("tag");
    if (int'(report[0][31:16]) != TARGET_BIN - mtr_pkg::R / 2) fail("r0");
    if (int'(report[0][47:32]) != TARGET_LINE - mtr_pkg::N / 2) fail("a0");
    if (report[0][55:48] !== 8'd1) fail("commit count");
    if (report[2][63:44] !== 20'd0) fail("beat 2 upper bits");
    if (report[1][23:16] < 8'd2 || report[1][23:16] > 8'd17) fail("best pass out of 2..17");

    reg_read(6'h0C, value);
    $display("STATUS      %08h", value);
    if (value[15:8] !== 8'd1) fail("reports sent");
    if (value[0] !== 1'b1) fail("not idle after the report");
    if (scan_out !== 8'h00 || bist_done !== 1'b0 || bist_fail !== 1'b0) fail("test outputs");

    if (error_count == 0) begin
      $display("smoke: PASS one report and chip in %0d cycles from the descriptor", waited);
    end else begin
      $display("smoke: FAIL %0d errors", error_count);
      $fatal(1, "smoke run failed");
    end
    $finish;
  end

endmodule
