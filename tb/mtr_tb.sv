`timescale 1ns / 1ps

module mtr_tb;
  import mtr_pkg::*;

  // SIZES
  localparam int REPORT_BEATS = 4;
  localparam int CHIP_BEATS = N * R / 2;
  localparam int TARGET_BEATS = REPORT_BEATS + CHIP_BEATS;
  localparam int MAX_SETS = 2;
  localparam int PLANS = MAX_SETS + 1;           // the case's sets and the reset values
  localparam int MAX_DESC = 32;
  localparam int MAX_TARGETS = 64;
  localparam int MAX_COMMITS = 1024;
  localparam int MAX_BURSTS = 4 * R;
  localparam int SLOTS = 16;
  localparam int SCENE_WORDS = 1 << 17;
  localparam int SETUP_WORDS = 8 + 9 * MAX_SETS + 2 * MAX_DESC;
  localparam int EXPECT_WORDS = MAX_DESC * TARGET_BEATS;
  localparam int TARGET_LIMIT = 39000;           // cycles between reports in steady state
  localparam logic [63:0] EMPTY = 64'hBADC_0FFE_E0DD_F00D;

  // REGISTERS
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STAGE = 6'h02;      // first of the nine staging registers
  localparam logic [5:0] REG_RATE_STEP = 6'h06;
  localparam logic [5:0] REG_WALK_GAIN = 6'h07;
  localparam logic [5:0] REG_COMMIT = 6'h0B;
  localparam logic [5:0] REG_STATUS = 6'h0C;
  localparam logic [5:0] REG_BIST = 6'h0D;
  localparam logic [31:0] ID_VALUE = 32'h4D54_5201;

  // RANDOM STREAMS
  localparam int RNG_AR = 0;
  localparam int RNG_R = 1;
  localparam int RNG_T = 2;
  localparam int RNG_DET = 3;
  localparam int RNG_REG = 4;
  localparam int RNG_CLK = 5;
  localparam int RNG_TEST = 6;
  localparam int RNG_DATA = 7;

  // DESIGN PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        det_valid = 1'b0;
  wire         det_ready;
  logic [63:0] det_data = '0;
  wire  [31:0] m_axi_araddr;
  wire  [7:0]  m_axi_arlen;
  wire         m_axi_arvalid;
  logic        m_axi_arready = 1'b0;
  logic [63:0] m_axi_rdata = '0;
  logic [1:0]  m_axi_rresp = '0;
  logic        m_axi_rlast = 1'b0;
  logic        m_axi_rvalid = 1'b0;
  wire         m_axi_rready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  wire         m_axis_tlast;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_mode = 1'b0;
  logic        bist_start = 1'b0;
  wire         bist_done;
  wire         bist_fail;

  mtr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // RUN OPTIONS
  string       test_name = "workload";
  string       case_dir = "tests/cases";
  int          seed = 1;
  real         clk_period = 7.518;
  real         reg_half = 10.0;
  real         reg_jitter = 0.0;                 // peak shift of each reg_clk edge, ns
  bit          clocks_ready = 1'b0;
  int          ar_stall = 0;                     // percent of cycles without m_axi_arready
  int          r_stall = 0;                      // percent of cycles without a read beat
  int          t_stall = 0;                      // percent of cycles without m_axis_tready
  int          det_gap = 0;                      // percent of cycles without a descriptor offer
  bit          det_noise = 1'b0;                 // random descriptor bits 63:48
  bit          tready_block = 1'b0;
  int          reg_idle_max = 1;
  int          reg_hold_max = 0;
  bit          reg_noise = 1'b0;
  longint      cycle_limit = 400000;
  longint      quiet_limit = 60000;

  // CHECK RESULTS
  int          error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("%s", message);
  endfunction

  // RANDOM NUMBERS
  // Each stimulus source draws from its own xorshift stream, so the stimulus does not depend
  // on the order in which the simulator runs processes at one time step.
  logic [63:0] rng [8];

  function automatic logic [31:0] random(input int stream);
    logic [63:0] x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x[31:0];
  endfunction

  function automatic bit chance(input int stream, input int percent);
    if (percent <= 0) return 1'b0;
    return (random(stream) % 100) < percent;
  endfunction

  // CLOCKS
  longint cycle = 0;
  longint last_progress = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 7.518;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    real phase;
    wait (clocks_ready);
    phase = 20.0 * real'(random(RNG_CLK) % 1000) / 1000.0;
    #(phase);
    forever begin
      real shift;
      shift = reg_jitter * (real'(random(RNG_CLK) % 2001) / 1000.0 - 1.0);
      #(reg_half + shift);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle - last_progress > quiet_limit) begin
      fail($sformatf("watchdog: no progress for %0d cycles", quiet_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // CASE DATA
  string       case_name = "";
  logic [31:0] setup_mem [SETUP_WORDS];
  logic [63:0] scene_mem [SCENE_WORDS];
  logic [63:0] expect_mem [MAX_SETS * EXPECT_WORDS];
  logic [31:0] mem_base = '0;
  logic [31:0] mem_words = '0;
  logic [31:0] slverr_lo = '0;
  logic [31:0] slverr_hi = '0;
  logic [31:0] decerr_lo = '0;
  logic [31:0] decerr_hi = '0;
  int          set_count = 0;
  int          desc_count = 0;
  logic [31:0] set_value [PLANS][9];
  logic [63:0] desc_value [MAX_DESC];

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [31:0] field_mask(input logic [5:0] addr);
    if (addr >= 6'h02 && addr <= 6'h06) return 32'hFFFF_FFFF;
    if (addr >= 6'h07 && addr <= 6'h0A) return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int words;
    dir = {case_dir, "/", name, "/"};
    case_name = name;
    foreach (setup_mem[i]) setup_mem[i] = EMPTY[31:0];
    if (!readable({dir, "setup.hex"})) begin
      fail({"missing ", dir, "setup.hex"});
      return;
    end
    $readmemh({dir, "setup.hex"}, setup_mem);
    mem_base = setup_mem[0];
    mem_words = setup_mem[1];
    slverr_lo = setup_mem[2];
    slverr_hi = setup_mem[3];
    decerr_lo = setup_mem[4];
    decerr_hi = setup_mem[5];
    set_count = int'(setup_mem[6]);
    desc_count = int'(setup_mem[7]);
    if (set_count < 1 || set_count > MAX_SETS || desc_count < 1 || desc_count > MAX_DESC
        || mem_words > SCENE_WORDS || mem_base[2:0] != 3'b0) begin
      fail($sformatf("case %s: unusable setup (%0d sets, %0d descriptors, %0d words at %h)",
                     name, set_count, desc_count, mem_words, mem_base));
      set_count = 0;
      desc_count = 0;
      return;
    end
    words = 8 + 9 * set_count + 2 * desc_count;
    if (setup_mem[words - 1] === EMPTY[31:0] || (words < SETUP_WORDS && setup_mem[words] !== EMPTY[31:0]))
      fail($sformatf("case %s: setup.hex does not hold %0d words", name, words));
    for (int s = 0; s < set_count; s++)
      for (int r = 0; r < 9; r++) set_value[s][r] = setup_mem[8 + 9 * s + r];
    for (int r = 0; r < 9; r++) set_value[set_count][r] = 32'h0;
    for (int d = 0; d < desc_count; d++)
      desc_value[d] = {setup_mem[words - 2 * desc_count + 2 * d + 1], setup_mem[words - 2 * desc_count + 2 * d]};

    for (int i = 0; i <= int'(mem_words) && i < SCENE_WORDS; i++) scene_mem[i] = EMPTY;
    if (!readable({dir, "scene.hex"})) fail({"missing ", dir, "scene.hex"});
    else $readmemh({dir, "scene.hex"}, scene_mem);
    if (mem_words > 0 && (scene_mem[mem_words - 1] === EMPTY
        || (mem_words < SCENE_WORDS && scene_mem[mem_words] !== EMPTY)))
      fail($sformatf("case %s: scene.hex does not hold %0d words", name, mem_words));

    words = desc_count * TARGET_BEATS;
    for (int s = 0; s < set_count; s++) begin
      string file;
      file = $sformatf("%sexpect_%0d.hex", dir, s);
      for (int i = 0; i <= words && i < EXPECT_WORDS; i++) expect_mem[s * EXPECT_WORDS + i] = EMPTY;
      if (!readable(file)) fail({"missing ", file});
      else $readmemh(file, expect_mem, s * EXPECT_WORDS);
      if (expect_mem[s * EXPECT_WORDS + words - 1] === EMPTY
          || (words < EXPECT_WORDS && expect_mem[s * EXPECT_WORDS + words] !== EMPTY))
        fail($sformatf("case %s: %s does not hold %0d words", name, file, words));
    end

    // placement cross-check against the expected reports
    for (int s = 0; s < set_count; s++)
      for (int d = 0; d < desc_count; d++) begin
        int r0, a0;
        logic [63:0] head;
        placement(d, s, r0, a0);
        head = expect_mem[s * EXPECT_WORDS + d * TARGET_BEATS];
        if (head[15:0] !== desc_value[d][47:32] || head[31:16] !== 16'(r0) || head[47:32] !== 16'(a0))
          fail($sformatf("case %s set %0d descriptor %0d: expected report %h disagrees with tag %h, r0 %0d, a0 %0d",
                         name, s, d, head, desc_value[d][47:32], r0, a0));
      end
    $display("case %s: %0d sets, %0d descriptors, %0d scene words", name, set_count, desc_count, mem_words);
  endtask

  // CHIP PLACEMENT
  int          plan_count [PLANS];
  logic [31:0] plan_addr [PLANS][MAX_BURSTS];
  logic [7:0]  plan_len [PLANS][MAX_BURSTS];

  function automatic void placement(input int desc, input int set, output int r0, output int a0);
    int bin_count;
    int line_count;
    bin_count = int'(set_value[set][2][15:0]);
    line_count = int'(set_value[set][2][31:16]);
    r0 = int'(desc_value[desc][15:0]) - R / 2;
    if (r0 > bin_count - R) r0 = bin_count - R;
    if (r0 < 0) r0 = 0;
    a0 = int'(desc_value[desc][31:16]) - N / 2;
    if (a0 > line_count - N) a0 = line_count - N;
    if (a0 < 0) a0 = 0;
    a0 = a0 & ~1;
  endfunction

  function automatic void plan_target(input int desc, input int set);
    int r0, a0, count;
    logic [31:0] base, stride, start;
    placement(desc, set, r0, a0);
    base = set_value[set][0] & ~32'd7;
    stride = set_value[set][1] & ~32'd7;
    count = 0;
    for (int sweep = 0; sweep < 2; sweep++)
      for (int i = 0; i < R; i++) begin
        int room;
        start = base + 32'(r0 + i) * stride + 32'(4 * a0);
        room = 4096 - int'(start[11:0]);
        plan_addr[set][count] = start;
        if (room < 4 * N) begin
          plan_len[set][count] = 8'(room / 8 - 1);
          count++;
          plan_addr[set][count] = start + 32'(room);
          plan_len[set][count] = 8'((4 * N - room) / 8 - 1);
        end else begin
          plan_len[set][count] = 8'(N / 2 - 1);
        end
        count++;
      end
    plan_count[set] = count;
  endfunction

  // TARGET BOOKKEEPING
  // Targets are numbered in acceptance order from the last rst_n. A target's snapshot must
  // hold every commit acknowledged before it could enter fetch and none requested after its
  // first read address.
  int          tgt_total = 0;
  int          tgt_desc [MAX_TARGETS];
  int          tgt_low [MAX_TARGETS];
  int          tgt_high [MAX_TARGETS];
  logic [PLANS-1:0] tgt_sets [MAX_TARGETS];
  longint      tgt_accept_cycle [MAX_TARGETS];
  longint      tgt_report_cycle [MAX_TARGETS];
  realtime     tgt_report_time [MAX_TARGETS];
  int          fill_total = 0;
  int          fill_commits [MAX_TARGETS];
  longint      fill_cycle [MAX_TARGETS];

  // register side of the configuration
  logic [31:0] stage [9];
  int          commit_req_count = 0;
  int          commit_ack_count = 0;
  int          commit_set [MAX_COMMITS];

  // set that the staging registers hold, set_count for the reset values, else -1
  function automatic int staging_set();
    if (set_count == 0) return -1;
    for (int s = 0; s <= set_count; s++) begin
      bit same;
      same = 1'b1;
      for (int r = 0; r < 9; r++)
        if (((stage[r] ^ set_value[s][r]) & field_mask(REG_STAGE + 6'(r))) != 0) same = 1'b0;
      if (same) return s;
    end
    return -1;
  endfunction

  // DESCRIPTOR SOURCE
  int          det_queue [$];
  bit          det_offer = 1'b0;
  logic [63:0] det_word = '0;
  int          det_refused = 0;                  // cycles in a row with an offer and det_ready low
  int          det_short = 0;                    // of those, cycles with fewer than four queued
  int          bist_high = 0;                    // cycles since bist_mode rose
  int          bist_low = 100;                   // cycles since bist_mode fell
  int          since_release = 0;                // cycles since rst_n rose

  // read targets that have shown a read address
  int          ar_target = 0;
  bit          ar_started = 1'b0;

  function automatic int queued();
    return tgt_total - ar_target - (ar_started ? 1 : 0);
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since_release = 0;
      det_refused = 0;
      det_short = 0;
      if (!det_offer && det_queue.size() > 0) begin
        det_offer = 1'b1;
        det_word = desc_value[det_queue[0]];
      end
    end else begin
      since_release++;
      if (det_ready !== 1'b0 && det_ready !== 1'b1) fail("det_ready is unknown");
      if (det_offer && det_ready === 1'b1) begin
        accept(det_queue.pop_front());
        det_offer = 1'b0;
      end
      if (!det_offer && det_queue.size() > 0 && !chance(RNG_DET, det_gap)) begin
        det_offer = 1'b1;
        det_word = desc_value[det_queue[0]];
        if (det_noise) det_word[63:48] = 16'(random(RNG_DET));
      end
      if (det_offer && det_ready !== 1'b1) det_refused++;
      else det_refused = 0;
      if (det_offer && det_ready !== 1'b1 && queued() < 4 && since_release > 8 && bist_low > 8 && bist_mode === 1'b0)
        det_short++;
      else det_short = 0;
      if (det_short > 8)
        fail($sformatf("det_ready low for %0d cycles with %0d descriptors queued", det_short, queued()));
      if (bist_high > 4 && det_ready === 1'b1) fail("det_ready high while bist_mode is high");
    end
    if (bist_mode === 1'b1) begin
      bist_high++;
      bist_low = 0;
    end else begin
      bist_high = 0;
      bist_low++;
    end
    det_valid <= det_offer;
    det_data <= det_word;
  end

  function automatic void accept(input int desc);
    if (tgt_total >= MAX_TARGETS) begin
      fail("too many targets for the bench");
      return;
    end
    tgt_desc[tgt_total] = desc;
    tgt_low[tgt_total] = commit_ack_count;
    tgt_high[tgt_total] = -1;
    tgt_sets[tgt_total] = '0;
    tgt_accept_cycle[tgt_total] = cycle;
    tgt_report_cycle[tgt_total] = -1;
    tgt_report_time[tgt_total] = 0.0;
    tgt_total++;
    last_progress = cycle;
  endfunction

  // AXI READ ADDRESS
  bit          ar_wait = 1'b0;
  logic [31:0] ar_addr_q = '0;
  logic [7:0]  ar_len_q = '0;
  int          ar_pos = 0;
  logic [PLANS-1:0] ar_alive = '0;
  int          ar_bursts = 0;                    // bursts since rst_n

  // bursts between address and last beat
  logic [31:0] q_addr [SLOTS];
  logic [7:0]  q_len [SLOTS];
  int          q_target [SLOTS];
  bit          q_last [SLOTS];
  int          q_head = 0;
  int          q_tail = 0;

  task automatic start_target_reads();
    ar_started = 1'b1;
    ar_pos = 0;
    ar_alive = '0;
    if (ar_target >= tgt_total) begin
      fail("read address with no descriptor accepted");
      return;
    end
    tgt_high[ar_target] = commit_req_count;
    for (int s = 0; s <= set_count; s++) begin
      plan_target(tgt_desc[ar_target], s);
      ar_alive[s] = 1'b1;
    end
  endtask

  task automatic take_burst(input logic [31:0] addr, input logic [7:0] len);
    logic [PLANS-1:0] next;
    logic [PLANS-1:0] done;
    next = '0;
    done = '0;
    if (addr[2:0] != 3'b0) fail($sformatf("read burst address %h is not a multiple of 8", addr));
    if (len > 8'(N / 2 - 1)) fail($sformatf("read burst at %h has %0d beats", addr, len + 1));
    if (int'(addr[11:0]) + 8 * (int'(len) + 1) > 4096)
      fail($sformatf("read burst at %h of %0d beats crosses 4 KB", addr, len + 1));
    if (q_tail - q_head >= 4) fail($sformatf("read burst at %h is the fifth outstanding", addr));
    if (q_tail - q_head >= SLOTS) begin
      fail("read burst queue overflow");
      return;
    end
    if (ar_target < tgt_total) begin
      for (int s = 0; s <= set_count; s++)
        if (ar_alive[s] && ar_pos < plan_count[s] && plan_addr[s][ar_pos] == addr && plan_len[s][ar_pos] == len)
          next[s] = 1'b1;
      if (next == '0) begin
        fail($sformatf("target %0d burst %0d: address %h length %0d, expected address %h length %0d",
                       ar_target, ar_pos, addr, len, plan_addr[0][ar_pos], plan_len[0][ar_pos]));
        next = ar_alive;
      end
      ar_alive = next;
    end
    ar_pos++;
    ar_bursts++;
    for (int s = 0; s <= set_count; s++)
      if (ar_alive[s] && ar_pos == plan_count[s]) done[s] = 1'b1;
    q_addr[q_tail % SLOTS] = addr;
    q_len[q_tail % SLOTS] = len;
    q_target[q_tail % SLOTS] = ar_target;
    q_last[q_tail % SLOTS] = done != '0;
    q_tail++;
    if (done != '0) begin
      if (ar_target < tgt_total) tgt_sets[ar_target] = done;
      ar_target++;
      ar_started = 1'b0;
      ar_pos = 0;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (m_axi_arvalid !== 1'b0 && m_axi_arvalid !== 1'b1) fail("m_axi_arvalid is unknown");
      if (ar_wait && (m_axi_arvalid !== 1'b1 || m_axi_araddr !== ar_addr_q || m_axi_arlen !== ar_len_q))
        fail("read address changed or withdrawn before m_axi_arready");
      if (m_axi_arvalid === 1'b1) begin
        if (!ar_started) start_target_reads();
        if (m_axi_arready === 1'b1) take_burst(m_axi_araddr, m_axi_arlen);
      end
      ar_wait = m_axi_arvalid === 1'b1 && m_axi_arready !== 1'b1;
      ar_addr_q = m_axi_araddr;
      ar_len_q = m_axi_arlen;
    end else ar_wait = 1'b0;
    m_axi_arready <= rst_n === 1'b1 && !chance(RNG_AR, ar_stall);
  end

  // AXI READ DATA
  bit          r_valid = 1'b0;
  int          r_beat = 0;
  logic [63:0] r_data = '0;
  logic [1:0]  r_resp = '0;
  bit          r_last = 1'b0;
  int          hold_fill = -1;                   // target whose last read beat is held back
  bit          fill_held = 1'b0;

  function automatic bit inside_window(input logic [31:0] addr, input logic [31:0] low, input logic [31:0] high);
    return addr >= low && addr < high;
  endfunction

  task automatic read_beat(input logic [31:0] addr, output logic [63:0] data, output logic [1:0] resp);
    logic [32:0] top;
    top = {1'b0, mem_base} + {mem_words[29:0], 3'b0};
    if (addr >= mem_base && {1'b0, addr} < top) begin
      data = scene_mem[(addr - mem_base) >> 3];
      resp = 2'b00;
    end else begin
      data = '0;
      resp = 2'b11;
    end
    // data on an error beat is junk, which the design must replace with zeros
    if (inside_window(addr, slverr_lo, slverr_hi)) begin
      data = {random(RNG_DATA), random(RNG_DATA)};
      resp = 2'b10;
    end else if (inside_window(addr, decerr_lo, decerr_hi)) begin
      data = {random(RNG_DATA), random(RNG_DATA)};
      resp = 2'b11;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) r_valid = 1'b0;
    else begin
      int slot;
      if (m_axi_rready !== 1'b0 && m_axi_rready !== 1'b1) fail("m_axi_rready is unknown");
      slot = q_head % SLOTS;
      if (r_valid && m_axi_rready === 1'b1) begin
        last_progress = cycle;
        if (r_beat == int'(q_len[slot])) begin
          if (q_last[slot]) begin
            if (q_target[slot] < MAX_TARGETS) begin
              fill_commits[q_target[slot]] = commit_ack_count;
              fill_cycle[q_target[slot]] = cycle;
            end
            fill_total++;
          end
          q_head++;
          r_beat = 0;
        end else r_beat++;
        r_valid = 1'b0;
      end
      slot = q_head % SLOTS;
      fill_held = 1'b0;
      if (!r_valid && q_head != q_tail) begin
        if (hold_fill >= 0 && q_target[slot] == hold_fill && q_last[slot] && r_beat == int'(q_len[slot]))
          fill_held = 1'b1;
        else if (!chance(RNG_R, r_stall)) begin
          read_beat(q_addr[slot] + 32'(8 * r_beat), r_data, r_resp);
          r_last = r_beat == int'(q_len[slot]);
          r_valid = 1'b1;
        end
      end
    end
    m_axi_rvalid <= r_valid;
    m_axi_rdata <= r_data;
    m_axi_rresp <= r_resp;
    m_axi_rlast <= r_last;
  end

  // STREAM SINK
  int          out_target = 0;
  int          out_beat = 0;
  int          out_set = 0;
  logic [7:0]  out_commit = '0;
  realtime     last_beat_time = 0.0;
  bit          t_wait = 1'b0;
  logic [63:0] t_data_q = '0;
  logic        t_last_q = 1'b0;

  function automatic string beat_name(input int beat);
    if (beat < REPORT_BEATS) return $sformatf("report beat %0d", beat);
    return $sformatf("chip beat %0d (range bin %0d, samples %0d and %0d)", beat - REPORT_BEATS,
                     (beat - REPORT_BEATS) / (N / 2), 2 * ((beat - REPORT_BEATS) % (N / 2)),
                     2 * ((beat - REPORT_BEATS) % (N / 2)) + 1);
  endfunction

  // REPORT OF THE RESET SET
  // With every live register zero, each bin of a chip starts at byte address 0. No case maps
  // a scene word below 4N bytes, so every beat is a DECERR and the chip holds zeros. Such a
  // target has r0 = a0 = 0, the AXI error and geometry flags, chip exponent -10, zero
  // sharpness in every pass (pass 2 wins the tie), output exponent 0 and a zero chip. Its
  // centroid angle is the sum of the CORDIC step angles.
  localparam real PI = 3.14159265358979323846;
  int          reset_reports = 0;                // reports checked against the reset set

  function automatic bit reset_set_known();
    return mem_base >= 32'(4 * N) && {1'b0, mem_base} + {mem_words[29:0], 3'b0} <= 33'h1_0000_0000;
  endfunction

  function automatic logic [63:0] reset_set_beat(input int desc, input int beat);
    int sum;
    logic signed [15:0] theta;
    int centroid_bin;
    sum = 0;
    for (int i = 0; i < 16; i++)
      sum += int'($floor(65536.0 * $atan(1.0 / real'(1 << i)) / (2.0 * PI) + 0.5));
    theta = 16'(sum);
    centroid_bin = ((int'(theta) * N + 32768) >>> 16) & (N - 1);
    case (beat)
      0: return {8'h03, 8'h00, 16'h0, 16'h0, desc_value[desc][47:32]};
      1: return {32'h0, 8'(centroid_bin), 8'd2, 8'd0, 8'hF6};
      2: return 64'h0;
      3: return {desc_value[desc][31:16], 16'h0, 16'h0, theta};
      default: return 64'h0;
    endcase
  endfunction

  task automatic start_report(input logic [7:0] count);
    int low, high, found;
    low = tgt_low[out_target];
    if (out_target > 0 && out_target - 1 < fill_total && fill_commits[out_target - 1] > low)
      low = fill_commits[out_target - 1];
    high = tgt_high[out_target];
    out_commit = count;
    out_set = 0;
    if (out_target >= fill_total) fail($sformatf("target %0d reports before its reads completed", out_target));
    if (high < 0) begin
      fail($sformatf("target %0d reports without a read address", out_target));
      return;
    end
    found = -1;
    for (int c = low; c <= high; c++)
      if (c[7:0] == count) found = c;
    if (found < 0) begin
      fail($sformatf("target %0d: commit count %0d, expected a commit from %0d to %0d",
                     out_target, count, low, high));
      return;
    end
    // count 0 is the reset live set, an all-zero set of the case or else the bench's own report
    if (found == 0) begin
      for (int s = set_count - 1; s >= 0; s--) begin
        bit zero;
        zero = 1'b1;
        for (int r = 0; r < 9; r++)
          if ((set_value[s][r] & field_mask(REG_STAGE + 6'(r))) != 0) zero = 1'b0;
        if (zero) commit_set[0] = s;
      end
      if (commit_set[0] < 0) commit_set[0] = set_count;
    end
    if (commit_set[found] == set_count && !reset_set_known()) begin
      fail($sformatf("target %0d: commit %0d holds the reset values, and case %s maps scene words where they read",
                     out_target, found, case_name));
      return;
    end
    if (commit_set[found] < 0 || commit_set[found] > set_count) begin
      fail($sformatf("target %0d: commit %0d did not hold a whole configuration set of the case",
                     out_target, found));
      return;
    end
    out_set = commit_set[found];
    if (!tgt_sets[out_target][out_set])
      fail($sformatf("target %0d reports set %0d, but its reads followed another set", out_target, out_set));
  endtask

  task automatic take_beat(input logic [63:0] data, input logic last);
    logic [63:0] expected;
    int desc;
    last_progress = cycle;
    if (out_target >= tgt_total) begin
      fail($sformatf("stream beat %h with no target outstanding", data));
      return;
    end
    desc = tgt_desc[out_target];
    if (out_beat == 0) begin
      tgt_report_cycle[out_target] = cycle;
      tgt_report_time[out_target] = $realtime;
      start_report(data[55:48]);
    end
    if (out_set == set_count) begin
      expected = reset_set_beat(desc, out_beat);
      if (out_beat == 0) reset_reports++;
    end else expected = expect_mem[out_set * EXPECT_WORDS + desc * TARGET_BEATS + out_beat];
    if (out_beat == 0) expected[55:48] = out_commit;
    if (data !== expected)
      fail($sformatf("target %0d (descriptor %0d, set %0d) %s: got %h, expected %h", out_target, desc,
                     out_set, beat_name(out_beat), data, expected));
    if (last !== (out_beat == TARGET_BEATS - 1))
      fail($sformatf("target %0d %s: m_axis_tlast is %b", out_target, beat_name(out_beat), last));
    out_beat++;
    last_beat_time = $realtime;
    if (out_beat == TARGET_BEATS) begin
      out_beat = 0;
      out_target++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
      if (t_wait && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== t_data_q || m_axis_tlast !== t_last_q))
        fail("stream beat changed or withdrawn before m_axis_tready");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) take_beat(m_axis_tdata, m_axis_tlast);
      t_wait = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      t_data_q = m_axis_tdata;
      t_last_q = m_axis_tlast;
    end else t_wait = 1'b0;
    m_axis_tready <= !tready_block && !chance(RNG_T, t_stall);
  end

  // RESET CHECKS
  int          clk_reset_edges = 0;
  int          reg_reset_edges = 0;

  function automatic void check_clk_outputs(input string when);
    if (det_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axis_tvalid !== 1'b0
        || bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("%s: det_ready %b arvalid %b rready %b tvalid %b bist_done %b bist_fail %b with rst_n low",
                     when, det_ready, m_axi_arvalid, m_axi_rready, m_axis_tvalid, bist_done, bist_fail));
  endfunction

  // The first edge in reset may still show a random start state.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (clk_reset_edges >= 1) check_clk_outputs("clk edge");
      clk_reset_edges++;
    end else clk_reset_edges = 0;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_reset_edges >= 1 && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b with reg_rst_n low", reg_ack));
      reg_reset_edges++;
    end else reg_reset_edges = 0;
  end

  // REGISTER HOST
  bit          reg_busy = 1'b0;
  bit          reg_outstanding = 1'b0;           // reg_req high, or reg_ack not yet fallen
  bit          reg_ack_seen = 1'b0;              // the access in progress has seen reg_ack
  realtime     reg_req_time = 0;
  bit          reg_exempt = 1'b0;                // reg_ack may fall early around an rst_n pulse

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1 && reg_reset_edges == 0 && cycle > 0) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1) fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && !reg_outstanding) fail("reg_ack high with no access in progress");
    end
  end

  // The host acts 1 ns after each reg_clk edge, so it never races the design's pin registers.
  task automatic reg_edge();
    @(posedge reg_clk);
    #1.0;
  endtask

  task automatic reg_access(input bit write, input logic [5:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int hold;
    bit in_reset;
    while (reg_busy) reg_edge();
    reg_busy = 1'b1;
    repeat (random(RNG_REG) % (reg_idle_max + 1)) reg_edge();
    reg_edge();
    in_reset = reg_rst_n !== 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    reg_req_time = $realtime;
    reg_ack_seen = 1'b0;
    reg_outstanding = 1'b1;
    if (write && addr == REG_COMMIT && commit_req_count + 1 < MAX_COMMITS) begin
      commit_req_count++;
      commit_set[commit_req_count] = staging_set();
    end
    done = 1'b0;
    rdata = 'x;
    waited = 0;
    while (!done) begin
      reg_edge();
      if (reg_rst_n !== 1'b1 && !in_reset) break;
      if (reg_rst_n === 1'b1) in_reset = 1'b0;
      if (reg_ack === 1'b1) begin
        done = 1'b1;
        rdata = reg_rdata;
        reg_ack_seen = 1'b1;
        last_progress = cycle;
        if (write && addr >= 6'h02 && addr <= 6'h0A) stage[4'(addr - 6'h02)] = data & field_mask(addr);
        if (write && addr == REG_COMMIT) commit_ack_count++;
      end else if (++waited > 400) begin
        fail($sformatf("register access to %h: no reg_ack", addr));
        break;
      end
    end
    if (done) begin
      hold = random(RNG_REG) % (reg_hold_max + 1);
      repeat (hold) begin
        reg_edge();
        if (reg_ack !== 1'b1 && !reg_exempt) fail($sformatf("register access to %h: reg_ack fell before reg_req", addr));
        if (reg_rdata !== rdata && !reg_exempt)
          fail($sformatf("register access to %h: reg_rdata changed while reg_ack was high", addr));
      end
    end
    reg_req = 1'b0;
    if (reg_noise) begin
      reg_we = 1'(random(RNG_REG));
      reg_addr = 6'(random(RNG_REG));
      reg_wdata = random(RNG_REG);
    end
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack === 1'b1 && waited < 400);
    if (reg_ack === 1'b1) fail($sformatf("register access to %h: reg_ack stayed high after reg_req fell", addr));
    reg_outstanding = 1'b0;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit done;
    reg_access(1'b1, addr, data, rdata, done);
  endtask

  task automatic reg_read(input logic [5:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'h0, data, done);
  endtask

  task automatic reg_expect(input logic [5:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // expected read value from the shadow; STATUS and BIST_STATUS only when idle after reset
  function automatic logic [31:0] shadow(input logic [5:0] addr);
    if (addr == REG_ID) return ID_VALUE;
    if (addr >= 6'h02 && addr <= 6'h0A) return stage[4'(addr - 6'h02)];
    if (addr == REG_COMMIT) return {24'h0, 8'(commit_ack_count)};
    if (addr == REG_STATUS) return {16'h0, 8'(out_target), 8'h01};
    return 32'h0;
  endfunction

  task automatic load_set(input int set, input bit all);
    for (int r = 0; r < 9; r++)
      if (all || ((stage[r] ^ set_value[set][r]) & field_mask(REG_STAGE + 6'(r))) != 0)
        reg_write(REG_STAGE + 6'(r), set_value[set][r]);
  endtask

  task automatic commit();
    reg_write(REG_COMMIT, random(RNG_TEST));
  endtask

  task automatic configure(input int set);
    load_set(set, 1'b1);
    commit();
  endtask

  // RESETS
  task automatic clear_clk_side();
    tgt_total = 0;
    fill_total = 0;
    ar_target = 0;
    ar_started = 1'b0;
    ar_pos = 0;
    ar_bursts = 0;
    q_head = 0;
    q_tail = 0;
    r_beat = 0;
    hold_fill = -1;
    out_target = 0;
    out_beat = 0;
    det_queue.delete();
    det_offer = 1'b0;
    foreach (stage[i]) stage[i] = 32'h0;
    commit_req_count = 0;
    commit_ack_count = 0;
    foreach (commit_set[i]) commit_set[i] = -1;
  endtask

  longint      release_cycle = 0;

  // rst_n, reg_rst_n or both low for length ns from now; desc stands on the port through the release
  task automatic pulse_reset(input real length, input bit clk_side, input bit reg_side, input int desc);
    if (clk_side) begin
      rst_n = 1'b0;
      clear_clk_side();
      if (desc >= 0) det_queue.push_back(desc);
    end
    if (reg_side) reg_rst_n = 1'b0;
    #0.1;
    if (clk_side) check_clk_outputs("just after rst_n fell");
    if (reg_side && reg_ack !== 1'b0) fail("reg_ack high just after reg_rst_n fell");
    #(length - 0.1);
    if (clk_side) rst_n = 1'b1;
    if (reg_side) reg_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // Both resets fall 1 ps into the run, so that they act asynchronously as at power-on.
  task automatic power_on(input real length);
    #0.001;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clear_clk_side();
    #(length);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    clk_wait(4);
  endtask

  // WAITS
  // Test steps act 1 ns after a clk edge, clear of the design's sampling.
  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #1.0;
  endtask

  task automatic wait_reports(input int count);
    wait (out_target >= count);
  endtask

  task automatic wait_idle();
    wait (det_queue.size() == 0 && !det_offer && out_target == tgt_total && q_head == q_tail && out_beat == 0);
  endtask

  // no stray traffic afterwards, and the status agrees
  task automatic finish_idle();
    int reports;
    wait_idle();
    reports = out_target;
    clk_wait(400);
    if (out_target != reports || ar_started || q_head != q_tail)
      fail("traffic after the last expected report");
    check_macro_clock_after_beats();
    check_macro_clock_stopped("idle after the last report");
    reg_expect(REG_STATUS, {16'h0, 8'(out_target), 8'h01}, "idle status");
    reg_expect(REG_COMMIT, {24'h0, 8'(commit_ack_count)}, "commit count");
  endtask

  // MACRO CLOCK GATE
  // The drain is busy until its last beat is taken, and nothing else is left to do after the
  // last beat of a run. The macros may then see the edge that serves the last busy cycle and
  // TAIL_CYCLES more.
  localparam int TAIL_CYCLES = 3;
  localparam int IDLE_WATCH = 64;

  task automatic check_macro_clock_after_beats();
    real late;
    late = (mtr_sram_clock::last_edge - last_beat_time) / clk_period;
    $display("macro clock: last edge %0.1f cycles after the last stream beat", late);
    if (late > real'(TAIL_CYCLES + 1) + 0.01)
      fail($sformatf("macro clock still ran %0.1f cycles after the last stream beat, the limit is %0d",
                     late, TAIL_CYCLES + 1));
  endtask

  task automatic check_macro_clock_stopped(input string when);
    longint edges;
    edges = mtr_sram_clock::edges;
    clk_wait(IDLE_WATCH);
    if (mtr_sram_clock::edges != edges)
      fail($sformatf("%s: %0d macro clock edges in %0d cycles", when, mtr_sram_clock::edges - edges, IDLE_WATCH));
  endtask

  // BIST
  function automatic int fault_bit_of(input string name);
    string text;
    text = "";
    for (int i = 0; i < name.len(); i++) text = {text, string'(name.getc(i) == "." ? "/" : name.getc(i))};
    for (int i = 0; i + 13 <= text.len(); i++) begin
      if (text.substr(i, i + 10) == "u_chip_pair" && i + 19 <= text.len() && text.substr(i + 12, i + 17) == "/u_ram")
        return 4 * (int'(text.getc(i + 18)) - 48) + (int'(text.getc(i + 11)) - 48);
      if (text.substr(i, i + 9) == "u_out_pair" && i + 18 <= text.len() && text.substr(i + 11, i + 16) == "/u_ram")
        return 8 + 2 * (int'(text.getc(i + 10)) - 48) + (int'(text.getc(i + 17)) - 48);
    end
    return -1;
  endfunction

  task automatic run_bist(input logic [11:0] fails, input string what);
    logic [31:0] status;
    longint start;
    bit seen_running;
    bist_mode = 1'b1;
    clk_wait(6);
    bist_start = 1'b1;
    start = cycle;
    seen_running = 1'b0;
    while (bist_done !== 1'b1 && cycle - start < 200000) begin
      reg_read(REG_BIST, status);
      if (status[18]) seen_running = 1'b1;
      if (bist_done !== 1'b1 && status[16]) fail($sformatf("%s: BIST_STATUS %h shows done before bist_done", what, status));
      clk_wait(500);
      last_progress = cycle;
    end
    if (bist_done !== 1'b1) fail($sformatf("%s: bist_done did not rise", what));
    if (!seen_running) fail($sformatf("%s: BIST_STATUS never showed the test running", what));
    if (bist_fail !== (fails != 12'h0)) fail($sformatf("%s: bist_fail is %b", what, bist_fail));
    reg_expect(REG_BIST, {13'h0, 1'b0, fails != 12'h0, 1'b1, 4'h0, fails}, what);
    $display("%s: memory test took about %0d cycles, BIST_STATUS %h", what, cycle - start,
             {13'h0, 1'b0, fails != 12'h0, 1'b1, 4'h0, fails});
  endtask

  longint      bist_fall_cycle = 0;

  task automatic end_bist();
    bist_start = 1'b0;
    clk_wait(3);
    bist_mode = 1'b0;
    bist_fall_cycle = cycle;
    clk_wait(8);
  endtask

  // TESTS
  task automatic test_workload();
    longint total, intervals;
    power_on(200.0);
    load_case("workload");
    configure(0);
    for (int d = 0; d < desc_count; d++) det_queue.push_back(d);
    wait_reports(desc_count);
    if (desc_count < 3) fail("workload: three targets are needed for a steady-state interval");
    else begin
      intervals = longint'(desc_count - 2);
      total = tgt_report_cycle[desc_count - 1] - tgt_report_cycle[1];
      $display("workload: first descriptor taken at cycle %0d, its reads done at %0d, reports start at %0d .. %0d",
               tgt_accept_cycle[0], fill_cycle[0], tgt_report_cycle[0], tgt_report_cycle[desc_count - 1]);
      $display("FIGURE target_cycles %0d", (total + intervals / 2) / intervals);
      $display("FIGURE peak_from_ns %0d", longint'(tgt_report_time[1]));
      $display("FIGURE peak_to_ns %0d", longint'(tgt_report_time[desc_count - 1]));
      if (total > longint'(TARGET_LIMIT) * intervals)
        fail($sformatf("workload: %0d cycles between reports, the limit is %0d", total / intervals, TARGET_LIMIT));
    end
    finish_idle();
  endtask

  task automatic test_targets();
    string cases [4] = '{"point", "smeared", "impulse_random", "centroid_edge"};
    ar_stall = 10;
    r_stall = 10;
    t_stall = 10;
    power_on(200.0);
    foreach (cases[i]) begin
      load_case(cases[i]);
      configure(0);
      for (int d = 0; d < desc_count; d++) det_queue.push_back(d);
      wait_idle();
    end
    finish_idle();
  endtask

  task automatic test_edges();
    string cases [2] = '{"edges", "geometry"};
    ar_stall = 15;
    r_stall = 15;
    t_stall = 10;
    power_on(200.0);
    foreach (cases[i]) begin
      load_case(cases[i]);
      configure(0);
      for (int d = 0; d < desc_count; d++) det_queue.push_back(d);
      wait_idle();
    end
    finish_idle();
  endtask

  task automatic test_stalls();
    logic [31:0] status;
    power_on(200.0);
    load_case("workload");
    configure(0);
    ar_stall = 40;
    r_stall = 40;
    t_stall = 30;
    det_gap = 30;
    det_noise = 1'b1;
    for (int i = 0; i <= desc_count; i++) det_queue.push_back(i % desc_count);

    // full queue with an offer held
    wait (det_refused >= 64);
    if (queued() != 4) fail($sformatf("stalls: det_ready held low with %0d descriptors queued", queued()));
    reg_read(REG_STATUS, status);
    if (status[1:0] !== 2'b10) fail($sformatf("stalls: STATUS %h with the queue full", status));
    $display("stalls: queue full after %0d descriptors, STATUS %h", tgt_total, status);

    // long back-pressure in the first chip, so the next pass 18 waits for the drain
    wait (out_target == 0 && out_beat >= REPORT_BEATS + 500);
    tready_block = 1'b1;
    clk_wait(40000);
    last_progress = cycle;
    tready_block = 1'b0;
    wait_reports(2);
    $display("stalls: two targets checked, %0d descriptors left unprocessed", tgt_total - 2 + det_queue.size());
  endtask

  // CONFIGURATION RUN
  int          config_now = 0;                   // set of the last commit

  task automatic toggle_commit();
    config_now = 1 - config_now;
    load_set(config_now, 1'b0);
    commit();
  endtask

  // Commit the other set and let go of a held event offset cycles after the commit request.
  task automatic slide_commit(input int offset, input bit fill, input int desc);
    int old_count;
    config_now = 1 - config_now;
    load_set(config_now, 1'b0);
    old_count = commit_req_count;
    fork
      commit();
      begin
        wait (commit_req_count > old_count);
        clk_wait(offset);
        if (fill) hold_fill = -1;
        else det_queue.push_back(desc);
      end
    join
  endtask

  task automatic test_config();
    longint search_start;
    power_on(200.0);
    load_case("config");
    if (set_count < 2) fail("config: the case needs two configuration sets");
    configure(0);
    config_now = 0;

    // target 0 enters fetch across a commit
    hold_fill = 0;
    slide_commit(random(RNG_TEST) % 14, 1'b0, 0);

    // both sweeps of target 0
    wait (ar_target > 0 || ar_pos >= 8);
    toggle_commit();
    wait (ar_target > 0 || ar_pos >= plan_count[0] / 2 + 8);
    toggle_commit();

    // target 1 enters fetch when target 0's fill completes
    wait (fill_held);
    det_queue.push_back(1);
    slide_commit(random(RNG_TEST) % 14, 1'b1, 0);
    search_start = cycle;
    wait (hold_fill == -1 && fill_total >= 1);
    hold_fill = 1;

    // every pass of target 0
    for (int pass = 0; pass < PASSES; pass++) begin
      while (cycle < search_start + 600 + 2110 * pass) @(posedge clk);
      toggle_commit();
      last_progress = cycle;
    end

    // target 0's drain, then target 2 enters fetch across a commit
    wait (out_target > 0 || out_beat >= REPORT_BEATS + 500);
    toggle_commit();
    det_queue.push_back(2);
    wait (fill_held);
    slide_commit(random(RNG_TEST) % 14, 1'b1, 0);
    wait (fill_total >= 2);
    hold_fill = 2;

    // some passes of target 1
    for (int step = 0; step < 4; step++) begin
      clk_wait(7000);
      toggle_commit();
      last_progress = cycle;
    end

    // target 1's drain, then target 3 enters fetch across a commit
    wait (out_target > 1 || out_beat >= REPORT_BEATS + 500);
    toggle_commit();
    det_queue.push_back(3);
    wait (fill_held);
    slide_commit(random(RNG_TEST) % 14, 1'b1, 0);

    wait_reports(4);
    for (int t = 0; t < 4; t++)
      $display("config: target %0d used commit window %0d..%0d", t, tgt_low[t], tgt_high[t]);
    finish_idle();
  endtask

  // REGISTER RUN
  task automatic check_all_registers(input string what);
    for (int a = 0; a < 64; a++) begin
      logic [31:0] value;
      if (a == int'(REG_BIST)) continue;
      reg_read(6'(a), value);
      if (value !== shadow(6'(a)))
        fail($sformatf("%s: register %h reads %h, expected %h", what, 6'(a), value, shadow(6'(a))));
    end
  endtask

  task automatic test_regs();
    reg_jitter = 1.5;
    reg_half = 10.03;
    reg_idle_max = 3;
    reg_hold_max = 3;
    reg_noise = 1'b1;
    power_on(200.0);

    check_all_registers("reset values");
    reg_expect(REG_BIST, 32'h0, "BIST_STATUS after reset");

    // walking ones through each staging register
    for (int r = 0; r < 9; r++)
      for (int b = 0; b < 32; b++) begin
        logic [5:0] addr;
        addr = REG_STAGE + 6'(r);
        reg_write(addr, 32'd1 << b);
        reg_expect(addr, (32'd1 << b) & field_mask(addr), "walking ones");
      end

    // random values
    for (int r = 0; r < 9; r++) reg_write(REG_STAGE + 6'(r), random(RNG_TEST));
    check_all_registers("random values");

    // walking ones through the address
    for (int k = 0; k < 6; k++) begin
      reg_write(6'(1 << k), random(RNG_TEST));
      check_all_registers($sformatf("write to address %h", 1 << k));
    end

    // unlisted and read-only addresses ignore writes
    for (int a = 0; a < 64; a++)
      if (a < 2 || a > 10) begin
        if (a == int'(REG_COMMIT)) continue;
        reg_write(6'(a), random(RNG_TEST));
      end
    check_all_registers("writes to unlisted and read-only addresses");

    // the commit count wraps at 256 and leaves the staging registers alone
    for (int i = 0; i < 257; i++) begin
      commit();
      if (i < 3 || i > 253) reg_expect(REG_COMMIT, {24'h0, 8'(commit_ack_count)}, "commit count");
    end
    check_all_registers("after 257 commits");
  endtask

  // RESET RUN
  function automatic string kind_name(input int kind);
    if (kind == 0) return "read";
    if (kind == 1) return "write";
    return "commit";
  endfunction

  // One access crosses a reset: kind 0 reads RATE_STEP, 1 writes WALK_GAIN, 2 writes COMMIT.
  task automatic access_across_rst_n(input int kind, input int delay, input int desc);
    logic [31:0] original, written, rdata, after;
    string phase;
    logic [5:0] addr;
    bit done, acked, early;
    addr = kind == 0 ? REG_RATE_STEP : (kind == 1 ? REG_WALK_GAIN : REG_COMMIT);
    original = 32'hC3A5_0000 | 32'(delay);
    written = kind == 1 ? 32'h0000_5A00 + 32'(delay) : 32'h0;
    if (kind == 0) reg_write(REG_RATE_STEP, original);
    fork
      begin
        reg_access(kind != 0, addr, written, rdata, done);
      end
      begin
        wait (reg_outstanding);
        clk_wait(delay);
        #(clk_period * real'(1 + random(RNG_TEST) % 98) / 100.0);
        acked = reg_ack_seen;
        early = $realtime - reg_req_time < 4.0 * reg_half - 1.0 + clk_period;
        reg_exempt = 1'b1;
        pulse_reset(160.0, 1'b1, 1'b0, desc);
      end
    join
    reg_exempt = 1'b0;
    if (!done) fail("register access across rst_n did not complete");

    // the access is carried out once: before the reset if its acknowledge was seen, else after
    if (kind == 0) begin
      if (acked ? rdata !== original : (early ? rdata !== 32'h0 : (rdata !== original && rdata !== 32'h0)))
        fail($sformatf("read across rst_n %0d cycles after the request returned %h", delay, rdata));
    end else begin
      reg_read(addr, after);
      if (kind == 1) begin
        if (acked ? after !== 32'h0 : (early ? after !== written : (after !== 32'h0 && after !== written)))
          fail($sformatf("write across rst_n %0d cycles after the request left %h", delay, after));
        stage[4'(addr - 6'h02)] = after;
      end else begin
        if (acked ? after !== 32'h0 : (early ? after !== 32'h1 : after > 32'h1))
          fail($sformatf("commit across rst_n %0d cycles after the request left the count at %0d", delay, after));
        commit_req_count = int'(after);
        commit_ack_count = int'(after);
      end
    end
    if (desc >= 0) wait (tgt_total > 0);
    if (acked) phase = "acknowledged";
    else if (early) phase = "early";
    else phase = "in flight";
    $display("resets: rst_n %0d cycles after a %s request (%s) gave %h, descriptor taken %0d cycles after release",
             delay, kind_name(kind), phase,
             kind == 0 ? rdata : after, tgt_accept_cycle[0] - release_cycle);
  endtask

  // kind 0 reads RATE_STEP, 1 writes WALK_GAIN, 2 writes COMMIT; the host repeats it after release
  task automatic access_across_reg_rst_n(input int kind, input int delay);
    logic [31:0] rdata, after;
    logic [5:0] addr;
    logic [31:0] data;
    int count;
    bit done;
    addr = kind == 0 ? REG_RATE_STEP : (kind == 1 ? REG_WALK_GAIN : REG_COMMIT);
    data = kind == 1 ? 32'h0000_3C00 + 32'(delay) : 32'h0;
    count = commit_ack_count;
    fork
      reg_access(kind != 0, addr, data, rdata, done);
      begin
        wait (reg_outstanding);
        clk_wait(delay);
        #(clk_period * real'(1 + random(RNG_TEST) % 98) / 100.0);
        if (reg_ack_seen) begin
          wait (!reg_outstanding);
          reg_edge();
        end
        pulse_reset(160.0, 1'b0, 1'b1, -1);
      end
      begin
        // the repeat stands on the port before the release
        wait (reg_rst_n === 1'b0);
        wait (!reg_busy);
        reg_access(kind != 0, addr, data, rdata, done);
      end
    join
    if (!done) fail("register access repeated after reg_rst_n did not complete");
    if (kind == 0 && rdata !== stage[4]) fail($sformatf("read after reg_rst_n returned %h", rdata));
    if (kind == 1) reg_expect(addr, data, "write repeated after reg_rst_n");
    if (kind == 2) begin
      reg_read(REG_COMMIT, after);
      if (after !== 32'(count + 1) && after !== 32'(count + 2))
        fail($sformatf("commit repeated after reg_rst_n left the count at %0d, from %0d", after, count));
      commit_req_count = int'(after);
      commit_ack_count = int'(after);
    end
    $display("resets: reg_rst_n %0d cycles after a %s request, the repeat left %h", delay, kind_name(kind),
             kind == 0 ? rdata : (kind == 1 ? data : after));
  endtask

  task automatic test_resets();
    int rst_delays [15] = '{0, 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 17, 22, 26};
    int reg_delays [9] = '{0, 2, 4, 6, 8, 10, 12, 15, 20};
    int both_delays [4] = '{1, 6, 10, 16};
    logic [31:0] value;

    // both resets at the minimum length from the start state
    power_on(160.0);
    load_case("workload");
    configure(0);
    det_queue.push_back(0);

    // rst_n alone in fetch, across each phase of a register access, with a descriptor
    // standing on the port through the release
    foreach (rst_delays[i]) begin
      wait (ar_bursts >= 2);
      access_across_rst_n(i % 3, rst_delays[i], i % desc_count);
      configure(0);
    end

    // the held target of the last step goes, and a full-scale target takes its place
    wait (ar_bursts >= 2);
    pulse_reset(160.0, 1'b1, 1'b0, -1);
    configure(0);
    det_queue.push_back(1 % desc_count);

    // rst_n alone in pass 2 of that target, a descriptor held across the release. The held
    // target runs on the reset live set, so its chip is zero and its report must show output
    // exponent 0 whatever peak the cut pass had reached.
    wait (fill_total >= 1);
    clk_wait(3500);
    pulse_reset(160.0, 1'b1, 1'b0, 0);
    wait (ar_started);
    configure(0);

    // reg_rst_n alone across each phase of an access while the target runs
    wait (fill_total >= 1);
    reg_write(REG_RATE_STEP, 32'h9696_0000);
    foreach (reg_delays[i]) access_across_reg_rst_n(i % 3, reg_delays[i]);
    load_set(0, 1'b0);

    // rst_n alone in the drain, the target checked up to there
    wait (out_beat >= REPORT_BEATS + 500);
    access_across_rst_n(1, 9, 2 % desc_count);
    configure(0);

    // both resets together across a write
    foreach (both_delays[i]) begin
      bit done;
      logic [31:0] rdata;
      wait (ar_bursts >= 2);
      fork
        reg_access(1'b1, REG_WALK_GAIN, 32'h0000_7E00 + 32'(i), rdata, done);
        begin
          wait (reg_outstanding);
          clk_wait(both_delays[i]);
          #(clk_period * real'(1 + random(RNG_TEST) % 98) / 100.0);
          pulse_reset(160.0, 1'b1, 1'b1, -1);
        end
      join
      reg_expect(REG_WALK_GAIN, 32'h0, "write across both resets");
      reg_expect(REG_COMMIT, 32'h0, "commit count after both resets");
      configure(0);
      det_queue.push_back((3 + i) % desc_count);
    end

    // the last target runs to the end
    wait_reports(1);
    finish_idle();
    if (reset_reports == 0) fail("resets: no target of the reset live set reported");
    $display("resets: %0d reports checked against the reset live set", reset_reports);
  endtask

  // BIST RUNS
  task automatic test_bist();
    logic [31:0] status;
    power_on(200.0);
    load_case("workload");
    configure(0);

    // dropping bist_mode aborts a test without done
    bist_mode = 1'b1;
    clk_wait(6);
    bist_start = 1'b1;
    clk_wait(600);
    reg_read(REG_BIST, status);
    if (status[18:16] !== 3'b100) fail($sformatf("bist: BIST_STATUS %h while running", status));
    bist_mode = 1'b0;
    clk_wait(1500);
    if (bist_done !== 1'b0) fail("bist: bist_done rose after an aborted test");
    reg_read(REG_BIST, status);
    if (status[18:16] !== 3'b000) fail($sformatf("bist: BIST_STATUS %h after an abort", status));
    bist_start = 1'b0;
    clk_wait(8);

    // a whole test, with a descriptor waiting on the port
    bist_mode = 1'b1;
    clk_wait(6);
    det_queue.push_back(0);
    run_bist(12'h0, "bist");
    if (tgt_total != 0) fail("bist: a descriptor was taken during the memory test");
    end_bist();

    // the descriptor is taken afterwards and its target comes out right
    wait_reports(1);
    finish_idle();
  endtask

  task automatic test_bist_fault();
    string text;
    int bit_index;
    if (!$value$plusargs("sram_fault=%s", text)) begin
      fail("bist_fault: no +sram_fault given");
      return;
    end
    bit_index = fault_bit_of(text);
    if (bit_index < 0) begin
      fail({"bist_fault: no macro named in ", text});
      return;
    end
    power_on(200.0);
    run_bist(12'd1 << bit_index, $sformatf("bist_fault %s", text));
    end_bist();
    check_macro_clock_stopped("idle after the memory test");
  endtask

  task automatic test_bist_midpass();
    logic [31:0] status;
    power_on(200.0);
    load_case("workload");
    configure(0);
    det_queue.push_back(0);
    wait (fill_total >= 1);
    clk_wait(5000);

    // the memory test is asked for while target 0 is in its passes
    bist_mode = 1'b1;
    clk_wait(6);
    det_queue.push_back(1 % desc_count);
    bist_start = 1'b1;
    while (out_target < 1) begin
      if (bist_done !== 1'b0) fail("bist_midpass: bist_done rose before the target finished");
      reg_read(REG_BIST, status);
      if (out_target < 1 && status[18:16] !== 3'b000)
        fail($sformatf("bist_midpass: BIST_STATUS %h before the target finished", status));
      clk_wait(1000);
      last_progress = cycle;
    end
    run_bist(12'h0, "bist_midpass");
    if (tgt_total != 1) fail("bist_midpass: a descriptor was taken during bist_mode");
    end_bist();
    wait (tgt_total == 2);
    $display("bist_midpass: descriptor taken %0d cycles after bist_mode fell; its target is not awaited",
             tgt_accept_cycle[1] - bist_fall_cycle);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    for (int i = 0; i < 8; i++) rng[i] = 64'h9E37_79B9_7F4A_7C15 * 64'(longint'(seed) * 8 + longint'(i) + 1);
    foreach (stage[i]) stage[i] = 32'h0;
    foreach (commit_set[i]) commit_set[i] = -1;
    for (int s = 0; s < PLANS; s++)
      for (int r = 0; r < 9; r++) set_value[s][r] = 32'h0;
    clocks_ready = 1'b1;
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, clk_period);

    if (test_name == "workload") begin
      cycle_limit = 300000;
      test_workload();
    end else if (test_name == "targets") begin
      cycle_limit = 400000;
      test_targets();
    end else if (test_name == "stalls") begin
      cycle_limit = 200000;
      test_stalls();
    end else if (test_name == "edges") begin
      cycle_limit = 450000;
      test_edges();
    end else if (test_name == "regs") begin
      cycle_limit = 200000;
      test_regs();
    end else if (test_name == "config") begin
      cycle_limit = 250000;
      test_config();
    end else if (test_name == "resets") begin
      cycle_limit = 200000;
      test_resets();
    end else if (test_name == "bist") begin
      cycle_limit = 150000;
      test_bist();
    end else if (test_name == "bist_fault") begin
      cycle_limit = 100000;
      test_bist_fault();
    end else if (test_name == "bist_midpass") begin
      cycle_limit = 150000;
      test_bist_midpass();
    end else fail({"unknown test ", test_name});

    clk_wait(2);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
