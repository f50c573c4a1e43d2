// Fetch bench: placement, bursts, exponent and scaling against a reference, with a stalling AXI slave.
`timescale 1ns/1ps
module mtr_fetch_tb;
  import mtr_pkg::*;

  localparam int BIN_BEATS = N / 2;
  localparam int BEATS = N * R / 2;
  localparam int RANDOM_CASES = 14;
  localparam int CASE_TIMEOUT = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 clk = ~clk;

  // DEVICE UNDER TEST
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [47:0] desc_data = '0;
  config_t     live_cfg = '0;
  logic [1:0]  bank_free = 2'b11;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic        arvalid;
  logic        arready = 1'b0;
  logic [63:0] rdata = '0;
  logic [1:0]  rresp = '0;
  logic        rlast = 1'b0;
  logic        rvalid = 1'b0;
  logic        rready;
  logic        fill_we;
  logic        fill_bank;
  logic [1:0]  fill_group;
  logic [7:0]  fill_addr;
  logic [47:0] fill_data;
  logic        fill_done;
  target_t     fill_target;
  logic        busy;

  mtr_fetch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .live_cfg      (live_cfg),
    .bank_free     (bank_free),
    .m_axi_araddr  (araddr),
    .m_axi_arlen   (arlen),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (arready),
    .m_axi_rdata   (rdata),
    .m_axi_rresp   (rresp),
    .m_axi_rlast   (rlast),
    .m_axi_rvalid  (rvalid),
    .m_axi_rready  (rready),
    .fill_we       (fill_we),
    .fill_bank     (fill_bank),
    .fill_group    (fill_group),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_done     (fill_done),
    .fill_target   (fill_target),
    .busy          (busy)
  );

  // CASES
  typedef struct {
    config_t     cfg;
    logic [15:0] bin;
    logic [15:0] line;
    logic [15:0] tag;
    int          amplitude;                // random samples in -amplitude..amplitude
    int          plant;                    // planted I value, used when plant_on
    bit          plant_on;
    int          plant_bin;
    int          plant_beat;
    bit          errors;                   // SLVERR and DECERR on about one beat in 16
    bit          boost;                    // second sweep sees a larger sample
    logic [15:0] boost_value;
    int          ready_pct;
    int          valid_pct;
  } case_t;

  case_t cases[$];
  case_t now;
  int    seed = 1;
  int    error_count = 0;
  int    cycle = 0;
  int    split_bins = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // SCENE MODEL
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] h;
    h = value * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    return h;
  endfunction

  logic [31:0] plant_address;
  logic [31:0] boost_address;

  function automatic logic [15:0] component(input logic [15:0] bits, input int amplitude);
    int value;
    if (amplitude == 0) begin
      return 16'd0;
    end
    value = int'(bits) % (2 * amplitude + 1) - amplitude;
    if (value < -32768) value = -32768;
    if (value > 32767) value = 32767;
    return 16'(value);
  endfunction

  function automatic logic [31:0] scene_word(input logic [31:0] address, input int sweep);
    logic [31:0] h;
    if (now.boost && sweep == 1 && address == boost_address) begin
      return {16'h0000, now.boost_value};
    end
    if (now.plant_on && address == plant_address) begin
      return {16'h0000, 16'(now.plant)};
    end
    h = mix(address ^ 32'(seed * 7919));
    return {component(h[31:16], now.amplitude), component(h[15:0], now.amplitude)};
  endfunction

  function automatic logic [1:0] scene_resp(input logic [31:0] address);
    logic [31:0] h;
    if (!now.errors) begin
      return 2'b00;
    end
    h = mix(address ^ 32'h5A5A0001);
    if (h[3:0] != 4'd0) begin
      return 2'b00;
    end
    return h[4] ? 2'b10 : 2'b11;
  endfunction

  // REFERENCE
  int          r0;
  int          a0;
  bit          geometry;
  logic [31:0] bin_start [R];
  logic [31:0] burst_address [$];
  logic [7:0]  burst_length [$];
  int          exponent;
  logic [47:0] expected_word [BEATS];
  bit          expected_axi_error;
  bit          expected_saturated;

  function automatic int clamp_origin(input int low, input int high);
    int upper;
    upper = (low < high) ? low : high;
    return (upper < 0) ? 0 : upper;
  endfunction

  function automatic int bit_length(input int value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int magnitude(input logic [15:0] value);
    int v;
    v = int'(signed'(value));
    return (v < 0) ? -v : v;
  endfunction

  function automatic logic [12:0] scale(input logic [15:0] value, input int e);
    longint v;
    longint s;
    v = longint'(signed'(value));
    if (e <= 0) begin
      s = v <<< (-e);
    end else begin
      s = (v + (longint'(1) <<< (e - 1))) >>> e;
    end
    if (s > 2047) return {1'b1, 12'h7ff};
    if (s < -2048) return {1'b1, 12'h800};
    return {1'b0, 12'(s)};
  endfunction

  task automatic build_reference();
    logic [31:0] base;
    logic [31:0] stride;
    logic [31:0] address;
    int          peak;
    int          offset;
    int          first;
    logic [31:0] low;
    logic [31:0] high;
    logic [12:0] scaled [4];
    logic [63:0] beat;

    base = {now.cfg.scene_base[31:3], 3'b000};
    stride = {now.cfg.scene_stride[31:3], 3'b000};
    r0 = clamp_origin(int'(now.bin) - R / 2, int'(now.cfg.scene_bins) - R);
    a0 = clamp_origin(int'(now.line) - N / 2, int'(now.cfg.scene_lines) - N) & ~1;
    geometry = (now.cfg.scene_bins < 16'(R)) || (now.cfg.scene_lines < 16'(N)) ||
               now.cfg.scene_lines[0];

    burst_address.delete();
    burst_length.delete();
    for (int i = 0; i < R; i++) begin
      bin_start[i] = base + 32'(r0 + i) * stride + 32'(4 * a0);
      offset = int'(bin_start[i][11:0]);
      if (offset + 4 * N > 4096) begin
        first = (4096 - offset) / 8;
        burst_address.push_back(bin_start[i]);
        burst_length.push_back(8'(first - 1));
        burst_address.push_back(bin_start[i] + 32'(8 * first));
        burst_length.push_back(8'(BIN_BEATS - first - 1));
        split_bins++;
      end else begin
        burst_address.push_back(bin_start[i]);
        burst_length.push_back(8'(BIN_BEATS - 1));
      end
    end

    if (now.plant_on) begin
      plant_address = bin_start[now.plant_bin] + 32'(8 * now.plant_beat);
    end
    boost_address = bin_start[R / 2] + 32'(8 * 3) + 32'd4;

    peak = 0;
    expected_axi_error = 1'b0;
    for (int i = 0; i < R; i++) begin
      for (int k = 0; k < BIN_BEATS; k++) begin
        address = bin_start[i] + 32'(8 * k);
        if (scene_resp(address) != 2'b00) begin
          expected_axi_error = 1'b1;
        end else begin
          low = scene_word(address, 0);
          high = scene_word(address + 32'd4, 0);
          beat = {high, low};
          for (int c = 0; c < 4; c++) begin
            if (magnitude(beat[16*c +: 16]) > peak) peak = magnitude(beat[16*c +: 16]);
          end
        end
      end
    end
    exponent = bit_length(peak) - 10;

    expected_saturated = 1'b0;
    for (int i = 0; i < R; i++) begin
      for (int k = 0; k < BIN_BEATS; k++) begin
        address = bin_start[i] + 32'(8 * k);
        if (scene_resp(address) != 2'b00) begin
          beat = '0;
        end else begin
          beat = {scene_word(address + 32'd4, 1), scene_word(address, 1)};
        end
        for (int c = 0; c < 4; c++) begin
          scaled[c] = scale(beat[16*c +: 16], exponent);
          if (scaled[c][12]) expected_saturated = 1'b1;
        end
        expected_word[i * BIN_BEATS + k] = {scaled[3][11:0], scaled[2][11:0],
                                            scaled[1][11:0], scaled[0][11:0]};
      end
    end
  endtask

  // AXI SLAVE
  typedef struct {
    logic [31:0] address;
    int          beats;
    int          sweep;
  } burst_t;

  burst_t      pending [$];
  int          ar_count = 0;
  int          outstanding = 0;
  int          beat_in_burst = 0;
  logic [31:0] last_araddr = '0;
  logic [7:0]  last_arlen = '0;
  logic        last_stalled = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      // address channel checks
      if (last_stalled && (arvalid !== 1'b1 || araddr !== last_araddr || arlen !== last_arlen)) begin
        fail("arvalid dropped or address changed before the handshake");
      end
      last_stalled <= arvalid && !arready;
      last_araddr <= araddr;
      last_arlen <= arlen;

      if (rvalid && rready) begin
        beat_in_burst++;
        if (beat_in_burst == pending[0].beats) begin
          void'(pending.pop_front());
          beat_in_burst = 0;
          outstanding--;
        end
      end

      if (arvalid && arready) begin
        burst_t b;
        int     slot;
        slot = ar_count % burst_address.size();
        if (ar_count >= 2 * burst_address.size()) begin
          fail($sformatf("burst %0d beyond two sweeps", ar_count));
        end else if (araddr !== burst_address[slot] || arlen !== burst_length[slot]) begin
          fail($sformatf("burst %0d: %h len %0d, want %h len %0d", ar_count, araddr, arlen,
                         burst_address[slot], burst_length[slot]));
        end
        if (araddr[2:0] !== 3'd0) fail("burst address not a multiple of 8");
        if (int'(araddr[11:0]) + 8 * (int'(arlen) + 1) > 4096) fail("burst crosses 4 KB");
        b.address = araddr;
        b.beats = int'(arlen) + 1;
        b.sweep = (ar_count < burst_address.size()) ? 0 : 1;
        pending.push_back(b);
        ar_count++;
        outstanding++;
        if (outstanding > 4) fail($sformatf("%0d bursts outstanding", outstanding));
      end

      arready <= ($urandom % 100) < now.ready_pct;

      if (!(rvalid && !rready)) begin
        if (pending.size() != 0 && ($urandom % 100) < now.valid_pct) begin
          logic [31:0] address;
          address = pending[0].address + 32'(8 * beat_in_burst);
          rvalid <= 1'b1;
          rdata <= {scene_word(address + 32'd4, pending[0].sweep),
                    scene_word(address, pending[0].sweep)};
          rresp <= scene_resp(address);
          rlast <= beat_in_burst == pending[0].beats - 1;
        end else begin
          rvalid <= 1'b0;
          rdata <= 64'hDEAD_BEEF_DEAD_BEEF;
          rresp <= 2'bxx;
          rlast <= 1'b0;
        end
      end
    end
  end

  // SEARCH MODEL
  // A filled bank is taken after a random delay, which frees the other one.
  int  take_delay = -1;
  bit  taken_bank;
  bit  handed = 1'b1;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fill_done) begin
        take_delay <= $urandom % 300;
        taken_bank <= fill_bank;
        handed <= 1'b0;
      end else if (take_delay == 0) begin
        bank_free[taken_bank] <= 1'b0;
        bank_free[!taken_bank] <= 1'b1;
        handed <= 1'b1;
        take_delay <= -1;
      end else if (take_delay > 0) begin
        take_delay <= take_delay - 1;
      end
    end
  end

  // FILL CHECKS
  bit  written [BEATS];
  int  writes = 0;
  bit  expected_bank;

  always @(posedge clk) begin
    if (rst_n && $isunknown({fill_we, fill_done, arvalid, rready, desc_ready, busy})) begin
      fail("control output unknown");
    end
    if (rst_n && fill_we && $isunknown({fill_group, fill_addr, fill_bank})) begin
      fail("write address unknown");
    end else if (rst_n && fill_we) begin
      int bin;
      int k;
      int index;
      bin = int'(fill_addr) / BIN_BEATS * 4 + int'(fill_group);
      k = int'(fill_addr) % BIN_BEATS;
      index = bin * BIN_BEATS + k;
      if (bin >= R) begin
        fail($sformatf("write to group %0d address %0d outside the chip", fill_group, fill_addr));
      end else begin
        if (written[index]) fail($sformatf("bin %0d beat %0d written twice", bin, k));
        written[index] = 1'b1;
        writes++;
        if (fill_data !== expected_word[index]) begin
          fail($sformatf("bin %0d beat %0d: %h, want %h (e %0d)", bin, k, fill_data,
                         expected_word[index], exponent));
        end
      end
      if (fill_bank !== expected_bank) fail("write to the wrong bank");
      if (!bank_free[fill_bank]) fail("write to a bank that search owns");
    end
  end

  task automatic check_target();
    target_t t;
    t = fill_target;
    if (writes != BEATS) fail($sformatf("%0d writes before fill_done", writes));
    if (t.cfg !== now.cfg) fail("configuration snapshot differs");
    if (t.tag !== now.tag) fail("tag");
    if (t.hit_line !== now.line) fail("hit line");
    if ($isunknown(t.range_origin) || int'(t.range_origin) != r0) fail($sformatf("r0 %0d, want %0d", t.range_origin, r0));
    if ($isunknown(t.azimuth_origin) || int'(t.azimuth_origin) != a0) fail($sformatf("a0 %0d, want %0d", t.azimuth_origin, a0));
    if ($isunknown(t.chip_exponent) || int'(t.chip_exponent) != exponent) begin
      fail($sformatf("exponent %0d, want %0d", t.chip_exponent, exponent));
    end
    if (t.axi_error !== expected_axi_error) fail("AXI error flag");
    if (t.geometry_error !== geometry) fail("geometry flag");
    if (t.input_saturated !== expected_saturated) fail("input saturation flag");
  endtask

  // CASE LIST
  function automatic case_t make_case(input logic [31:0] base, input logic [31:0] stride,
                                      input int bin_count, input int line_count, input int bin,
                                      input int line, input int amplitude);
    case_t c;
    c.cfg = '0;
    c.cfg.scene_base = base;
    c.cfg.scene_stride = stride;
    c.cfg.scene_bins = 16'(bin_count);
    c.cfg.scene_lines = 16'(line_count);
    c.cfg.rate_centre = $urandom;
    c.cfg.rate_step = $urandom;
    c.cfg.walk_gain = 16'($urandom);
    c.cfg.walk_dc_scale = 16'($urandom);
    c.cfg.vel_scale = 16'($urandom);
    c.cfg.offset_scale = 16'($urandom);
    c.cfg.commit_count = 8'($urandom);
    c.bin = 16'(bin);
    c.line = 16'(line);
    c.tag = 16'($urandom);
    c.amplitude = amplitude;
    c.plant = 0;
    c.plant_on = 1'b0;
    c.plant_bin = 0;
    c.plant_beat = 0;
    c.errors = 1'b0;
    c.boost = 1'b0;
    c.boost_value = 16'h7fff;
    c.ready_pct = 100;
    c.valid_pct = 100;
    return c;
  endfunction

  task automatic add_planted(input case_t c, input int value, input int bin, input int beat);
    c.plant = value;
    c.plant_on = 1'b1;
    c.plant_bin = bin;
    c.plant_beat = beat;
    cases.push_back(c);
  endtask

  task automatic build_cases();
    case_t c;

    // aligned, no split, e = 0
    cases.push_back(make_case(32'h1000_0000, 32'h2000, 200, 512, 100, 300, 1000));
    // every split point: stride 8 walks the first bin start over 3840..4088
    c = make_case(32'h4000_0F00, 32'h8, 100, 100, 3, 5, 3000);
    c.ready_pct = 60;
    c.valid_pct = 70;
    cases.push_back(c);
    // strides that cross 4 KB at changing offsets
    cases.push_back(make_case(32'h2000_0000, 32'h1F8, 500, 4000, 250, 1975, 9000));
    cases.push_back(make_case(32'h2000_0C40, 32'h1010, 300, 2000, 40, 1006, 200));
    // clamps at the low and high ends, odd line count
    cases.push_back(make_case(32'h0, 32'h100, 60, 200, 3, 5, 500));
    cases.push_back(make_case(32'h0, 32'h100, 40, 101, 39, 100, 500));
    cases.push_back(make_case(32'h0, 32'h100, 65535, 65534, 65535, 65535, 500));
    // geometry too small for a chip
    cases.push_back(make_case(32'h8000, 32'h200, 20, 50, 10, 30, 700));
    // address wraps at 2^32, low bits of base and stride ignored
    cases.push_back(make_case(32'hFFFF_F800, 32'h400, 1000, 300, 50, 150, 4000));
    cases.push_back(make_case(32'h1234_5677, 32'h1003, 300, 300, 77, 99, 2500));
    // exponent range and rounding
    cases.push_back(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 0));
    add_planted(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 0), 1, 5, 7);
    add_planted(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 300), 1023, 9, 2);
    add_planted(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 300), -1024, 30, 31);
    add_planted(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 1000), 1024, 0, 0);
    add_planted(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 20000), -32768, 17, 11);
    cases.push_back(make_case(32'h10_0000, 32'h100, 100, 100, 50, 50, 32767));
    // error responses, and a sample that grows between the sweeps
    c = make_case(32'h30_0000, 32'h400, 100, 100, 50, 50, 6000);
    c.errors = 1'b1;
    c.ready_pct = 40;
    c.valid_pct = 50;
    cases.push_back(c);
    c = make_case(32'h30_0000, 32'h400, 100, 100, 50, 50, 100);
    c.boost = 1'b1;
    cases.push_back(c);
    c = make_case(32'h30_0000, 32'h400, 100, 100, 50, 50, 1500);
    c.boost = 1'b1;
    cases.push_back(c);
    c.amplitude = 5000;
    c.boost_value = 16'h8000;
    cases.push_back(c);
    c.amplitude = 60;
    cases.push_back(c);

    for (int i = 0; i < RANDOM_CASES; i++) begin
      int bin_count;
      int line_count;
      bin_count = ($urandom % 4 == 0) ? int'($urandom % 64) : int'($urandom % 5000);
      line_count = ($urandom % 4 == 0) ? int'($urandom % 128) : int'($urandom % 9000);
      c = make_case($urandom, $urandom % 32'h4000, bin_count, line_count, int'($urandom % 6000),
                    int'($urandom % 10000), int'($urandom % 33000));
      c.errors = ($urandom % 3) == 0;
      c.ready_pct = 10 + int'($urandom % 91);
      c.valid_pct = 10 + int'($urandom % 91);
      if ($urandom % 2 == 0) begin
        c.plant_on = 1'b1;
        c.plant = int'($urandom % 65536) - 32768;
        c.plant_bin = int'($urandom % R);
        c.plant_beat = int'($urandom % BIN_BEATS);
      end
      cases.push_back(c);
    end
  endtask

  // DESCRIPTOR DRIVER
  // Handshakes are seen here, at the clock edge, as the unit sees them.
  int offered = -1;
  int taken = -1;
  int finished = -1;
  int take_cycle = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        taken <= offered;
        take_cycle <= cycle;
        if (!handed) fail("descriptor taken before the last fill was handed over");
        if (!bank_free[0] && !bank_free[1]) fail("descriptor taken with no free bank");
        expected_bank <= bank_free[0] ? 1'b0 : 1'b1;
        // a commit in the same cycle must not reach this target
        live_cfg <= ~now.cfg;
        desc_valid <= 1'b0;
        desc_data <= ~desc_data;
      end else if (!desc_valid && offered > taken) begin
        live_cfg <= now.cfg;
        desc_data <= {now.tag, now.line, now.bin};
        desc_valid <= 1'b1;
      end

      if (fill_done) begin
        check_target();
        if (ar_count != 2 * burst_address.size()) begin
          fail($sformatf("%0d bursts, want %0d", ar_count, 2 * burst_address.size()));
        end
        $display("case %2d: r0 %5d a0 %5d e %3d bursts %2d flags axi %0d geo %0d sat %0d, %0d cycles",
                 taken, r0, a0, exponent, burst_address.size(), expected_axi_error, geometry,
                 expected_saturated, cycle - take_cycle);
        finished <= taken;
      end
    end
  end

  // SEQUENCE
  initial begin
    int unused_seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    unused_seed = $urandom(seed);
    build_cases();
    now = cases[0];
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    for (int n = 0; n < cases.size(); n++) begin
      int waited;
      now = cases[n];
      build_reference();
      for (int i = 0; i < BEATS; i++) written[i] = 1'b0;
      writes = 0;
      ar_count = 0;
      offered = n;
      waited = 0;
      while (finished != n && waited < CASE_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (finished != n) begin
        fail($sformatf("case %0d: no fill_done", n));
        break;
      end
      // the descriptor of the next case is offered at once; fetch waits for the hand-over
    end

    repeat (400) @(posedge clk);
    if (busy) fail("busy after the last hand-over");
    if (split_bins == 0) fail("no case split a bin at 4 KB");
    if (error_count == 0) begin
      $display("fetch: PASS %0d cases, %0d split bins", cases.size(), split_bins);
    end else begin
      $display("fetch: FAIL %0d errors", error_count);
      $fatal(1, "fetch bench failed");
    end
    $finish;
  end

endmodule
