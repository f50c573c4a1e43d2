// Chip fetch: placement, AXI4 reads in two sweeps, scaling and chip bank writes.
module mtr_fetch
  import mtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [47:0] desc_data,
  input  config_t     live_cfg,
  input  logic [1:0]  bank_free,

  output logic [31:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0]  m_axi_rresp,
  input  logic        m_axi_rlast,
  input  logic        m_axi_rvalid,
  output logic        m_axi_rready,

  output logic        fill_we,
  output logic        fill_bank,
  output logic [1:0]  fill_group,
  output logic [7:0]  fill_addr,
  output logic [47:0] fill_data,
  output logic        fill_done,
  output target_t     fill_target,
  output logic        busy
);

  localparam int BEATS = N * R / 2;        // beats in one sweep of a chip
  localparam int BIN_BEATS = N / 2;
  localparam int MAX_OUTSTANDING = 4;
  localparam int BIN_COUNT_W = LOG2R + 1;

  typedef enum logic [3:0] {
    IDLE,
    CLAMP,
    ORIGIN,
    MULTIPLY,
    OFFSET,
    LINE,
    PREPARE,
    SWEEP1,
    PEAK,
    EXPONENT,
    ROUNDING,
    SWEEP2,
    FLUSH,
    DONE,
    HANDOVER
  } state_t;

  state_t state;

  // TARGET REGISTERS
  config_t            snap_cfg;
  logic [15:0]        tag;
  logic [15:0]        hit_bin;
  logic [15:0]        hit_line;
  logic [15:0]        range_origin;
  logic [15:1]        azimuth_origin;      // a0 is even
  logic               bank;
  logic               geometry_error;
  logic               axi_error;
  logic               input_saturated;
  logic signed [7:0]  chip_exponent;

  logic signed [16:0] bin_low;             // rb - R/2
  logic signed [16:0] bin_high;            // SCENE_BINS - R
  logic signed [16:0] line_low;            // az - N/2
  logic signed [16:0] line_high;           // SCENE_LINES - N

  logic [28:0] product;                    // (base + 4 a0 + r0 x stride) / 8
  logic [15:0] multiplier;
  logic [3:0]  step;

  logic [4:0]  shift;                      // bitlen(peak), so e + 10
  logic [5:0]  rounding;                   // 2^(e-1) for e > 0
  logic [15:1] fit_mask;                   // sum bits that must repeat the sign
  logic [15:0] peak_bits;                  // OR of every |I| and |Q|

  logic [1:0] bank_free_q;
  logic       take;

  assign desc_ready = (state == IDLE) & (|bank_free_q);
  assign take = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_free_q <= '0;
    end else begin
      bank_free_q <= bank_free;
    end
  end

  // PLACEMENT
  function automatic logic [15:0] clamp_origin(input logic signed [16:0] low,
                                                input logic signed [16:0] high);
    logic signed [16:0] upper;
    upper = (low < high) ? low : high;
    return (upper < 0) ? 16'd0 : upper[15:0];
  endfunction

  logic [15:0] r0_clamped;
  logic [15:0] a0_clamped;

  assign r0_clamped = clamp_origin(bin_low, bin_high);
  assign a0_clamped = clamp_origin(line_low, line_high);

  logic unused_a0_bit;                     // a0 has bit 0 cleared
  assign unused_a0_bit = a0_clamped[0];

  always_ff @(posedge clk) begin
    if (take) begin
      snap_cfg <= live_cfg;
      tag <= desc_data[47:32];
      hit_line <= desc_data[31:16];
      hit_bin <= desc_data[15:0];
      bank <= ~bank_free_q[0];
    end

    if (state == CLAMP) begin
      bin_low <= signed'({1'b0, hit_bin}) - 17'(R / 2);
      bin_high <= signed'({1'b0, snap_cfg.scene_bins}) - 17'(R);
      line_low <= signed'({1'b0, hit_line}) - 17'(N / 2);
      line_high <= signed'({1'b0, snap_cfg.scene_lines}) - 17'(N);
      geometry_error <= (snap_cfg.scene_bins < 16'(R)) | (snap_cfg.scene_lines < 16'(N)) |
                        snap_cfg.scene_lines[0];
    end

    if (state == ORIGIN) begin
      range_origin <= r0_clamped;
      azimuth_origin <= a0_clamped[15:1];
    end
  end

  // FIRST BIN ADDRESS
  // One adder forms r0 x stride over 16 cycles, most significant bit first,
  // then adds the base and 4 a0. It is small beside a 16 x 29 multiplier, and
  // the cycles are few against a sweep. Addresses are kept in beats of 8 bytes.
  logic [28:0] sum_a;
  logic [28:0] sum_b;

  always_comb begin
    sum_a = product;
    sum_b = {14'd0, azimuth_origin};
    if (state == MULTIPLY) begin
      sum_a = {product[27:0], 1'b0};
      sum_b = multiplier[15] ? snap_cfg.scene_stride[31:3] : 29'd0;
    end else if (state == OFFSET) begin
      sum_b = snap_cfg.scene_base[31:3];
    end
  end

  always_ff @(posedge clk) begin
    if (state == ORIGIN) begin
      product <= '0;
      multiplier <= r0_clamped;
    end else if ((state == MULTIPLY) | (state == OFFSET) | (state == LINE)) begin
      product <= sum_a + sum_b;
      multiplier <= {multiplier[14:0], 1'b0};
    end
  end

  // SEQUENCE
  logic sweep_begin;
  logic issue_done;
  logic sweep_data_done;                   // last beat of the sweep is in

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= CLAMP;
          end
        end
        CLAMP: state <= ORIGIN;
        ORIGIN: begin
          step <= '0;
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            state <= OFFSET;
          end
        end
        OFFSET: state <= LINE;
        LINE: state <= PREPARE;
        PREPARE: state <= SWEEP1;
        SWEEP1: begin
          if (issue_done & sweep_data_done) begin
            state <= PEAK;
          end
        end
        PEAK: state <= EXPONENT;
        EXPONENT: state <= ROUNDING;
        ROUNDING: state <= SWEEP2;
        SWEEP2: begin
          if (issue_done & sweep_data_done) begin
            state <= FLUSH;
          end
        end
        FLUSH: state <= DONE;
        DONE: state <= HANDOVER;
        HANDOVER: begin
          if (!bank_free_q[bank]) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign sweep_begin = (state == PREPARE) | (state == ROUNDING);
  assign busy = state != IDLE;

  // BURST ISSUE
  // arready reaches only the arvalid register. A new burst is loaded only
  // while arvalid is low, which costs one idle address cycle per burst.
  logic [28:0]        bin_address;         // in beats
  logic [28:0]        burst_address;
  logic [LOG2N-2:0]   burst_length;        // beats minus one
  logic [BIN_COUNT_W-1:0] bins_left;
  logic               issuing;
  logic               second_pending;
  logic [2:0]         outstanding;
  logic               burst_end;

  logic [8:0]         edge_offset;         // beat offset inside the 4 KB page
  logic [9:0]         beats_to_edge;
  logic               split;
  logic               slot;

  assign edge_offset = bin_address[8:0];
  assign m_axi_araddr = {burst_address, 3'b000};
  assign m_axi_arlen = 8'(burst_length);
  assign beats_to_edge = 10'd512 - {1'b0, edge_offset};
  assign split = beats_to_edge < 10'(BIN_BEATS);
  assign slot = issuing & ~m_axi_arvalid & (outstanding < 3'(MAX_OUTSTANDING));
  assign issue_done = ~issuing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      issuing <= 1'b0;
      outstanding <= '0;
    end else begin
      if (m_axi_arvalid) begin
        m_axi_arvalid <= ~m_axi_arready;
      end else begin
        m_axi_arvalid <= slot;
      end

      if (sweep_begin) begin
        issuing <= 1'b1;
      end else if (slot & (second_pending | ~split) & (bins_left == 1)) begin
        issuing <= 1'b0;
      end

      outstanding <= outstanding + {2'b00, slot} - {2'b00, burst_end};
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      bin_address <= product;
      bins_left <= BIN_COUNT_W'(R);
      second_pending <= 1'b0;
    end else if (slot) begin
      // bin_address stays on the bin until its second burst is out
      if (second_pending) begin
        burst_address <= {bin_address[28:9] + 20'd1, 9'h000};
        burst_length <= (LOG2N - 1)'(10'(BIN_BEATS) - beats_to_edge - 10'd1);
        second_pending <= 1'b0;
      end else begin
        burst_address <= bin_address;
        burst_length <= split ? (LOG2N - 1)'(beats_to_edge - 10'd1) : (LOG2N - 1)'(BIN_BEATS - 1);
        second_pending <= split;
      end
      if (second_pending | ~split) begin
        bin_address <= bin_address + snap_cfg.scene_stride[31:3];
        bins_left <= bins_left - 1'b1;
      end
    end
  end

  // READ DATA PORT
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_resp;
  logic        beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      beat_valid <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_resp <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  assign burst_end = beat_valid & beat_last;

  // BEAT COUNT
  // Any response but OKAY zeroes the beat. The first sweep gathers the peak
  // and the second scales and writes.
  logic [9:0]  beat_count;
  logic        beat_error;
  logic [63:0] beat_value;
  logic        sweeping;
  logic        scaling;

  assign sweeping = (state == SWEEP1) | (state == SWEEP2);
  assign beat_error = beat_resp != 2'b00;
  assign beat_value = beat_error ? 64'd0 : beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      sweep_data_done <= 1'b0;
    end else begin
      if (sweep_begin) begin
        beat_count <= '0;
        sweep_data_done <= 1'b0;
      end else if (beat_valid & sweeping) begin
        beat_count <= beat_count + 10'd1;
        if (beat_count == 10'(BEATS - 1)) begin
          sweep_data_done <= 1'b1;
        end
      end
    end
  end

  assign scaling = (state == SWEEP2) & ~sweep_data_done;

  // PEAK
  // |-32768| is 2^15, so 16 bits hold every magnitude.
  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      peak_bits <= '0;
    end else if (beat_valid & (state == SWEEP1) & ~sweep_data_done) begin
      peak_bits <= peak_bits | magnitude(beat_value[15:0]) | magnitude(beat_value[31:16]) |
                   magnitude(beat_value[47:32]) | magnitude(beat_value[63:48]);
    end
  end

  // EXPONENT
  function automatic logic [4:0] bit_length(input logic [15:0] value);
    logic [4:0] length;
    length = '0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  always_ff @(posedge clk) begin
    if (state == EXPONENT) begin
      shift <= bit_length(peak_bits);
    end
    if (state == ROUNDING) begin
      chip_exponent <= 8'(shift) - 8'sd10;
      rounding <= (shift > 5'd10) ? 6'(6'd1 << (shift - 5'd11)) : 6'd0;
      for (int i = 1; i < 16; i++) begin
        fit_mask[i] <= 5'(i) > shift;
      end
    end
  end

  // SCALING
  // v << -e and (v + 2^(e-1)) >>> e are both (v + rounding) x 2^10 shifted
  // right by e + 10, which is bitlen(peak). Only the 12 result bits are
  // formed, and the result fits when the sum bits from e + 11 up repeat the sign.
  function automatic logic [16:0] round_sum(input logic [15:0] value, input logic [5:0] round);
    return {value[15], value} + {11'd0, round};
  endfunction

  function automatic logic [12:0] saturate(input logic [16:0] sum, input logic [4:0] amount,
                                           input logic [15:1] mask);
    logic [37:0] wide;
    logic [11:0] window;
    logic        fits;
    wide = {{11{sum[16]}}, sum, 10'd0};
    window = 12'(wide >> amount);
    fits = ((sum[16:2] ^ sum[15:1]) & mask) == 15'd0;
    if (fits) begin
      return {1'b0, window};
    end
    return {1'b1, sum[16] ? 12'h800 : 12'h7ff};
  endfunction

  logic        scaled_valid;
  logic [16:0] scaled [4];
  logic [9:0]  scaled_index;
  logic [12:0] clamped [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      fill_we <= 1'b0;
    end else begin
      scaled_valid <= beat_valid & scaling;
      fill_we <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      scaled[c] <= round_sum(beat_value[16*c +: 16], rounding);
    end
    scaled_index <= beat_count;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      clamped[c] = saturate(scaled[c], shift, fit_mask);
    end
  end

  // BANK WRITE
  always_ff @(posedge clk) begin
    fill_data <= {clamped[3][11:0], clamped[2][11:0], clamped[1][11:0], clamped[0][11:0]};
    fill_group <= scaled_index[LOG2N:LOG2N-1];
    fill_addr <= {scaled_index[9:LOG2N+1], scaled_index[LOG2N-2:0]};
  end

  assign fill_bank = bank;

  // FLAGS
  always_ff @(posedge clk) begin
    if (state == CLAMP) begin
      axi_error <= 1'b0;
      input_saturated <= 1'b0;
    end else begin
      if (beat_valid & sweeping & ~sweep_data_done & beat_error) begin
        axi_error <= 1'b1;
      end
      if (scaled_valid & (clamped[0][12] | clamped[1][12] | clamped[2][12] | clamped[3][12])) begin
        input_saturated <= 1'b1;
      end
    end
  end

  // HAND-OVER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= state == DONE;
    end
  end

  always_comb begin
    fill_target = '0;
    fill_target.cfg = snap_cfg;
    fill_target.tag = tag;
    fill_target.hit_line = hit_line;
    fill_target.range_origin = range_origin;
    fill_target.azimuth_origin = {azimuth_origin, 1'b0};
    fill_target.chip_exponent = chip_exponent;
    fill_target.axi_error = axi_error;
    fill_target.geometry_error = geometry_error;
    fill_target.input_saturated = input_saturated;
  end

endmodule
