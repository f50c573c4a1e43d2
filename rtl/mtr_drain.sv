// Result drain: report assembly, output bank reads and the AXI4-Stream port.
module mtr_drain
  import mtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  input  result_t     result,
  output logic        out_free,

  input  logic        out0_en,
  input  logic        out0_we,
  input  logic [7:0]  out0_addr,
  input  logic [47:0] out0_wdata,
  input  logic [47:0] out0_wmask,
  input  logic        out1_en,
  input  logic        out1_we,
  input  logic [7:0]  out1_addr,
  input  logic [47:0] out1_wdata,
  input  logic [47:0] out1_wmask,
  input  logic        out2_en,
  input  logic        out2_we,
  input  logic [7:0]  out2_addr,
  input  logic [47:0] out2_wdata,
  input  logic [47:0] out2_wmask,
  input  logic        out3_en,
  input  logic        out3_we,
  input  logic [7:0]  out3_addr,
  input  logic [47:0] out3_wdata,
  input  logic [47:0] out3_wmask,

  output logic        pair0_ram0_en,       // u_out_ram0
  output logic        pair0_ram0_we,
  output logic [7:0]  pair0_ram0_addr,
  output logic [47:0] pair0_ram0_wdata,
  output logic [47:0] pair0_ram0_wmask,
  output logic        pair0_ram1_en,       // u_out_ram1
  output logic        pair0_ram1_we,
  output logic [7:0]  pair0_ram1_addr,
  output logic [47:0] pair0_ram1_wdata,
  output logic [47:0] pair0_ram1_wmask,
  output logic        pair0_rd_sel,
  input  logic [47:0] pair0_rd_word,
  output logic        pair1_ram0_en,       // u_out_ram2
  output logic        pair1_ram0_we,
  output logic [7:0]  pair1_ram0_addr,
  output logic [47:0] pair1_ram0_wdata,
  output logic [47:0] pair1_ram0_wmask,
  output logic        pair1_ram1_en,       // u_out_ram3
  output logic        pair1_ram1_we,
  output logic [7:0]  pair1_ram1_addr,
  output logic [47:0] pair1_ram1_wdata,
  output logic [47:0] pair1_ram1_wmask,
  output logic        pair1_rd_sel,
  input  logic [47:0] pair1_rd_word,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic [7:0]  reports_sent,
  output logic        busy
);

  localparam int BEATS = N * R / 2;        // chip beats of a target
  localparam int DEPTH = 5;                // credits for the five-cycle read loop

  // RESULT INTAKE
  logic         own;                       // the drain holds the output bank
  logic         take;
  logic         report_pending;
  logic [61:0]  report_head;               // beat 0 without its zero bits
  logic [63:0]  report_rate;               // beat 1
  logic [43:0]  report_sharpness;          // beat 2 without its zero bits
  logic [63:0]  report_centroid;           // beat 3
  logic [10:0]  reads_left;
  logic         report_start;

  assign out_free = ~own;
  assign take = result_valid & ~own;

  always_ff @(posedge clk) begin
    if (take) begin
      report_head <= {result.output_saturated,
                      result.phase_saturated,
                      result.transform_saturated,
                      result.target.input_saturated,
                      result.target.geometry_error,
                      result.target.axi_error,
                      result.target.cfg.commit_count,
                      result.target.azimuth_origin,
                      result.target.range_origin,
                      result.target.tag};
      report_rate <= {result.best_rate,
                      result.centroid_bin,
                      result.best_pass,
                      result.output_exponent,
                      result.target.chip_exponent};
      report_sharpness <= result.best_sharpness;
      report_centroid <= {result.relocated_line,
                          result.azimuth_offset,
                          result.velocity,
                          result.centroid_angle};
    end
  end

  logic unused_fields;                     // carried for search, not reported
  assign unused_fields = ^{result.target.cfg.scene_base, result.target.cfg.scene_stride,
                           result.target.cfg.scene_bins, result.target.cfg.scene_lines,
                           result.target.cfg.rate_centre, result.target.cfg.rate_step,
                           result.target.cfg.walk_gain, result.target.cfg.walk_dc_scale,
                           result.target.cfg.vel_scale, result.target.cfg.offset_scale,
                           result.target.hit_line};

  // READ ISSUE
  // A read takes a credit, which comes back when its word leaves the buffer,
  // so the buffer never overflows while the sink stalls.
  logic [2:0]  credits;
  logic        issue;
  logic [9:0]  read_index;
  logic [1:0]  read_group;
  logic [7:0]  read_addr;
  logic        pop;

  assign issue = own & (credits != 3'd0);
  assign read_group = read_index[LOG2N:LOG2N-1];
  assign read_addr = {read_index[9:LOG2N+1], read_index[LOG2N-2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own <= 1'b0;
      report_pending <= 1'b0;
      reads_left <= '0;
      read_index <= '0;
      credits <= 3'(DEPTH);
    end else begin
      if (take) begin
        own <= 1'b1;
        report_pending <= 1'b1;
        reads_left <= 11'(BEATS);
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index + 10'd1;
        reads_left <= reads_left - 11'd1;
        if (reads_left == 11'd1) begin
          own <= 1'b0;
        end
      end

      if (report_start) begin
        report_pending <= 1'b0;
      end

      credits <= credits - {2'b00, issue} + {2'b00, pop};
    end
  end

  // OUTPUT BANK PORTS
  // Search writes the bank through here while the drain does not own it.
  always_comb begin
    pair0_ram0_en = own ? (issue & (read_group == 2'd0)) : out0_en;
    pair0_ram1_en = own ? (issue & (read_group == 2'd1)) : out1_en;
    pair1_ram0_en = own ? (issue & (read_group == 2'd2)) : out2_en;
    pair1_ram1_en = own ? (issue & (read_group == 2'd3)) : out3_en;

    pair0_ram0_we = ~own & out0_we;
    pair0_ram1_we = ~own & out1_we;
    pair1_ram0_we = ~own & out2_we;
    pair1_ram1_we = ~own & out3_we;

    pair0_ram0_addr = own ? read_addr : out0_addr;
    pair0_ram1_addr = own ? read_addr : out1_addr;
    pair1_ram0_addr = own ? read_addr : out2_addr;
    pair1_ram1_addr = own ? read_addr : out3_addr;

    pair0_ram0_wdata = out0_wdata;
    pair0_ram1_wdata = out1_wdata;
    pair1_ram0_wdata = out2_wdata;
    pair1_ram1_wdata = out3_wdata;

    pair0_ram0_wmask = out0_wmask;
    pair0_ram1_wmask = out1_wmask;
    pair1_ram0_wmask = out2_wmask;
    pair1_ram1_wmask = out3_wmask;

    pair0_rd_sel = read_group[0];
    pair1_rd_sel = read_group[0];
  end

  // READ RETURN
  logic [2:0] return_valid;
  logic [2:0] return_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    return_pair <= {return_pair[1:0], read_group[1]};
  end

  // PREFETCH BUFFER
  logic [47:0] buffer [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  buffered;

  function automatic logic [2:0] next_ptr(input logic [2:0] ptr);
    return (ptr == 3'(DEPTH - 1)) ? 3'd0 : ptr + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (return_valid[2] & (write_ptr == 3'(i))) begin
        buffer[i] <= return_pair[2] ? pair1_rd_word : pair0_rd_word;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      buffered <= '0;
    end else begin
      if (return_valid[2]) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (pop) begin
        read_ptr <= next_ptr(read_ptr);
      end
      buffered <= buffered + {2'b00, return_valid[2]} - {2'b00, pop};
    end
  end

  // BEAT SEQUENCE
  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_REPORT,
    SEND_CHIP
  } send_t;

  send_t       send_state;
  logic [9:0]  beat_index;
  logic        stream_valid;
  logic        stream_ready;
  logic [63:0] stream_data;
  logic        stream_last;
  logic        stream_take;
  logic [47:0] word;

  function automatic logic [15:0] widen(input logic [11:0] value);
    return {{4{value[11]}}, value};
  endfunction

  // Read by compare, because the pointers never reach 5 to 7.
  always_comb begin
    word = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_ptr == 3'(i)) begin
        word = buffer[i];
      end
    end
  end
  assign report_start = report_pending & ((send_state == SEND_IDLE) |
                        ((send_state == SEND_CHIP) & stream_take & stream_last));

  always_comb begin
    stream_valid = 1'b0;
    stream_data = {widen(word[47:36]), widen(word[35:24]), widen(word[23:12]), widen(word[11:0])};
    stream_last = 1'b0;
    case (send_state)
      SEND_REPORT: begin
        stream_valid = 1'b1;
        case (beat_index[1:0])
          2'd0: stream_data = {2'b00, report_head};
          2'd1: stream_data = report_rate;
          2'd2: stream_data = {20'd0, report_sharpness};
          default: stream_data = report_centroid;
        endcase
      end
      SEND_CHIP: begin
        stream_valid = buffered != 3'd0;
        stream_last = beat_index == 10'(BEATS - 1);
      end
      default: ;
    endcase
  end

  assign stream_take = stream_valid & stream_ready;
  assign pop = stream_take & (send_state == SEND_CHIP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= SEND_IDLE;
      beat_index <= '0;
    end else begin
      if (report_start) begin
        send_state <= SEND_REPORT;
        beat_index <= '0;
      end else if (stream_take) begin
        beat_index <= beat_index + 10'd1;
        if ((send_state == SEND_REPORT) & (beat_index[1:0] == 2'd3)) begin
          send_state <= SEND_CHIP;
          beat_index <= '0;
        end
        if (stream_last) begin
          send_state <= SEND_IDLE;
        end
      end
    end
  end

  // STREAM PORT
  // m_axis_tready reaches only the output register enables and skid_valid.
  // Everything behind them sees the registered skid state.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        output_load;

  assign stream_ready = ~skid_valid;
  assign output_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (~skid_valid) begin
      skid_data <= stream_data;
      skid_last <= stream_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= skid_valid | stream_valid;
        skid_valid <= 1'b0;
      end else if (stream_take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= skid_valid ? skid_data : stream_data;
      m_axis_tlast <= skid_valid ? skid_last : stream_last;
    end
  end

  // REPORT COUNT
  logic sent_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_last <= 1'b0;
      reports_sent <= '0;
    end else begin
      sent_last <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
      reports_sent <= reports_sent + {7'd0, sent_last};
    end
  end

  // An offered result counts, so the engine never looks idle between the end of
  // pass 18 and the take, when the memory test could claim the banks.
  assign busy = result_valid | own | report_pending | (send_state != SEND_IDLE) | skid_valid |
                m_axis_tvalid;

endmodule
