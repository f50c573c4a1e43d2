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

  import mtr_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4D54_5201;

  localparam logic [5:0] A_ID            = 6'h00;
  localparam logic [5:0] A_SCENE_BASE    = 6'h02;
  localparam logic [5:0] A_SCENE_STRIDE  = 6'h03;
  localparam logic [5:0] A_SCENE_SIZE    = 6'h04;
  localparam logic [5:0] A_RATE_CENTRE   = 6'h05;
  localparam logic [5:0] A_RATE_STEP     = 6'h06;
  localparam logic [5:0] A_WALK_GAIN     = 6'h07;
  localparam logic [5:0] A_WALK_DC_SCALE = 6'h08;
  localparam logic [5:0] A_VEL_SCALE     = 6'h09;
  localparam logic [5:0] A_OFFSET_SCALE  = 6'h0A;
  localparam logic [5:0] A_COMMIT        = 6'h0B;
  localparam logic [5:0] A_STATUS        = 6'h0C;
  localparam logic [5:0] A_BIST_STATUS   = 6'h0D;

  // ==========================================================================
  // reg_clk SIDE
  // ==========================================================================
  // Pin registers, then the held buses (unreset, loaded only when an access
  // starts), then the crossing request one cycle after them.
  logic        req_p;                        // reg_req at the pin
  logic        we_p;
  logic [5:0]  addr_p;
  logic [31:0] wdata_p;
  logic        x_we;                         // held buses, read by the clk side
  logic [5:0]  x_addr;
  logic [31:0] x_wdata;
  logic        x_req;                        // crossing request level
  logic        x_ack;                        // crossing acknowledge level (clk side)
  logic [31:0] x_rdata;                      // read data (clk side, unreset)
  logic        ack_sync;                     // x_ack on reg_clk

  typedef enum logic [1:0] {R_IDLE, R_LOADED, R_REQ, R_ACK} rstate_t;
  rstate_t rstate_q;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) req_p <= 1'b0;
    else            req_p <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    we_p    <= reg_we;
    addr_p  <= reg_addr;
    wdata_p <= reg_wdata;
  end

  // A new access starts only once the synchronized acknowledge of the previous
  // one has fallen.
  logic start_access;
  assign start_access = (rstate_q == R_IDLE) & req_p & ~ack_sync;

  always_ff @(posedge reg_clk) begin
    if (start_access) begin
      x_we    <= we_p;
      x_addr  <= addr_p;
      x_wdata <= wdata_p;
    end
  end

  mtr_sync #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (x_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      rstate_q <= R_IDLE;
      x_req    <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      case (rstate_q)
        R_IDLE: begin
          if (start_access) rstate_q <= R_LOADED;
        end
        R_LOADED: begin
          x_req    <= 1'b1;
          rstate_q <= R_REQ;
        end
        R_REQ: begin
          if (ack_sync) begin
            x_req    <= 1'b0;
            reg_ack  <= 1'b1;
            rstate_q <= R_ACK;
          end
        end
        default: begin                       // R_ACK
          if (!req_p) begin
            reg_ack  <= 1'b0;
            rstate_q <= R_IDLE;              // next access once ack_sync has fallen
          end
        end
      endcase
    end
  end

  // Read data: unreset, loaded with the acknowledge.
  always_ff @(posedge reg_clk) begin
    if (rstate_q == R_REQ && ack_sync) reg_rdata <= x_rdata;
  end

  // ==========================================================================
  // clk SIDE
  // ==========================================================================
  logic req_sync;

  mtr_sync #(.RESET_VALUE(1'b0)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (x_req),
    .q     (req_sync)
  );

  // clk side state: idle (neither flag), access carried out (done_q), and
  // acknowledge raised (x_ack, which is itself the crossing register).
  logic done_q;
  logic do_access;
  assign do_access = ~done_q & ~x_ack & req_sync;

  // Register file
  logic [31:0] stg_scene_base, stg_scene_stride, stg_scene_size;
  logic [31:0] stg_rate_centre, stg_rate_step;
  logic [15:0] stg_walk_gain, stg_walk_dc_scale, stg_vel_scale, stg_offset_scale;
  config_t     live_q;

  logic [31:0] rd_value;

  always_comb begin
    rd_value = '0;
    case (x_addr)
      A_ID:            rd_value = ID_VALUE;
      A_SCENE_BASE:    rd_value = stg_scene_base;
      A_SCENE_STRIDE:  rd_value = stg_scene_stride;
      A_SCENE_SIZE:    rd_value = stg_scene_size;
      A_RATE_CENTRE:   rd_value = stg_rate_centre;
      A_RATE_STEP:     rd_value = stg_rate_step;
      A_WALK_GAIN:     rd_value = {16'h0, stg_walk_gain};
      A_WALK_DC_SCALE: rd_value = {16'h0, stg_walk_dc_scale};
      A_VEL_SCALE:     rd_value = {16'h0, stg_vel_scale};
      A_OFFSET_SCALE:  rd_value = {16'h0, stg_offset_scale};
      A_COMMIT:        rd_value = {24'h0, live_q.commit_count};
      A_STATUS:        rd_value = {16'h0, reports_sent, 4'h0,
                                   drain_busy, search_busy, queue_full, engine_idle};
      A_BIST_STATUS:   rd_value = {13'h0, bist_running, bist_fail, bist_done,
                                   4'h0, bist_fail_bits};
      default:         rd_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q            <= 1'b0;
      x_ack             <= 1'b0;
      stg_scene_base    <= '0;
      stg_scene_stride  <= '0;
      stg_scene_size    <= '0;
      stg_rate_centre   <= '0;
      stg_rate_step     <= '0;
      stg_walk_gain     <= '0;
      stg_walk_dc_scale <= '0;
      stg_vel_scale     <= '0;
      stg_offset_scale  <= '0;
      live_q            <= '0;
    end else begin
      // the access is carried out in the cycle that sees the request, the
      // acknowledge rises one cycle later (after the read data is loaded) and
      // falls when the synchronized request has fallen
      done_q <= do_access;
      if (done_q)         x_ack <= 1'b1;
      else if (!req_sync) x_ack <= 1'b0;
      if (do_access && x_we) begin
        case (x_addr)
          A_SCENE_BASE:    stg_scene_base    <= x_wdata;
          A_SCENE_STRIDE:  stg_scene_stride  <= x_wdata;
          A_SCENE_SIZE:    stg_scene_size    <= x_wdata;
          A_RATE_CENTRE:   stg_rate_centre   <= x_wdata;
          A_RATE_STEP:     stg_rate_step     <= x_wdata;
          A_WALK_GAIN:     stg_walk_gain     <= x_wdata[15:0];
          A_WALK_DC_SCALE: stg_walk_dc_scale <= x_wdata[15:0];
          A_VEL_SCALE:     stg_vel_scale     <= x_wdata[15:0];
          A_OFFSET_SCALE:  stg_offset_scale  <= x_wdata[15:0];
          A_COMMIT: begin
            live_q.scene_base    <= stg_scene_base;
            live_q.scene_stride  <= stg_scene_stride;
            live_q.scene_bins    <= stg_scene_size[15:0];
            live_q.scene_lines   <= stg_scene_size[31:16];
            live_q.rate_centre   <= stg_rate_centre;
            live_q.rate_step     <= stg_rate_step;
            live_q.walk_gain     <= stg_walk_gain;
            live_q.walk_dc_scale <= stg_walk_dc_scale;
            live_q.vel_scale     <= stg_vel_scale;
            live_q.offset_scale  <= stg_offset_scale;
            live_q.commit_count  <= live_q.commit_count + 8'd1;
          end
          default: ;
        endcase
      end
    end
  end

  // Read data: unreset, loaded only when an access is carried out, one cycle
  // before the acknowledge rises. Writes return zero.
  always_ff @(posedge clk) begin
    if (do_access) x_rdata <= x_we ? 32'h0 : rd_value;
  end

  assign live_cfg = live_q;

endmodule
