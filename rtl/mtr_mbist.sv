// Memory BIST controller for all twelve macros (March C- with solid and
// checkerboard backgrounds, then the write-mask step), driving the collars of
// the six mtr_mem_pair instances through the bc_* broadcast lines.
module mtr_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_mode,    // synchronized, decoded (mode_bist)
  input  logic             bist_start,   // synchronized; a rising level starts
  input  logic             engine_idle,
  // collar fail bits: chip_fail[g] from u_chip_pair<g>, out_fail[p] from u_out_pair<p>
  input  logic [3:0][1:0]  chip_fail,
  input  logic [1:0][1:0]  out_fail,
  // status
  output logic             bist_running, // owns the macros
  output logic             bist_done,    // register, drives the port
  output logic             bist_fail,    // register, drives the port
  output logic [11:0]      fail_bits,    // per macro, BIST_STATUS order
  // broadcast lines to every collar
  output logic             bc_clear,
  output logic             bc_hold,
  output logic             bc_en,
  output logic             bc_men,
  output logic             bc_we,
  output logic             bc_re,
  output logic [7:0]       bc_addr,
  output logic             bc_inv,
  output logic             bc_checker,
  output logic [1:0]       bc_mask
);

  // SEQUENCE (every line below is a register; the collars add one cycle)
  //   IDLE   -> WAIT on a rising bist_start with bist_mode high (done, fail cleared)
  //   WAIT   -> HOLD once engine_idle; back to IDLE if bist_mode drops
  //   HOLD   HOLD_CYCLES cycles: running, bc_hold, one bc_clear; bc_en and bc_men low
  //   ENTER  bc_en rises; bc_men stays low for two more cycles
  //   RUN    per background (solid, checkerboard), one access a cycle:
  //            E0 up w0; E1 up r0 w1; E2 up r1 w0; E3 down r0 w1; E4 down r1 w0;
  //            E5 up r0; E6 up (w1/M1, r mixed M1, w0, w1/M2, r mixed M2)
  //   EXIT1  bc_men low;  EXIT2 bc_men low, then bc_en falls; DRAIN bc_en and
  //          bc_men low while the last compares land in the collars
  //   done and fail set together at the end of DRAIN (not after an abort)
  // Dropping bist_mode in HOLD, ENTER or RUN leaves through EXIT1, EXIT2 and
  // DRAIN without done. bc_men is low in the cycle before and the cycle after
  // every change of bc_en, and so are A_MEN and A_BIST_MEN at the macros.
  localparam int HOLD_CYCLES  = 4;
  localparam int DRAIN_CYCLES = 4;

  typedef enum logic [2:0] {
    S_IDLE, S_WAIT, S_HOLD, S_ENTER, S_RUN, S_EXIT1, S_EXIT2, S_DRAIN
  } state_t;

  state_t     state_q;
  logic       start_q;                       // previous bist_start
  logic       abort_q;                       // leaving without done
  logic [2:0] wait_q;                        // HOLD and DRAIN counter
  logic       bg_q;                          // 0 solid, 1 checkerboard
  logic [2:0] elem_q;                        // march element 0..6
  logic [2:0] op_q;                          // access within the element
  logic [7:0] acnt_q;                        // address counter

  logic start_rise;
  assign start_rise = bist_start & ~start_q;

  // Decode of the next access: write, read, inverse, mask, last access of the
  // element at this address.
  logic       d_we, d_re, d_inv, d_last;
  logic [1:0] d_mask;
  logic       d_down;

  always_comb begin
    d_we   = 1'b0;
    d_re   = 1'b0;
    d_inv  = 1'b0;
    d_mask = 2'd0;
    d_last = 1'b0;
    d_down = (elem_q == 3'd3) || (elem_q == 3'd4);
    case (elem_q)
      3'd0: begin d_we = 1'b1; d_inv = 1'b0; d_last = 1'b1; end
      3'd1, 3'd3: begin
        d_we   = (op_q == 3'd1);
        d_re   = (op_q == 3'd0);
        d_inv  = (op_q == 3'd1);
        d_last = (op_q == 3'd1);
      end
      3'd2, 3'd4: begin
        d_we   = (op_q == 3'd1);
        d_re   = (op_q == 3'd0);
        d_inv  = (op_q == 3'd0);
        d_last = (op_q == 3'd1);
      end
      3'd5: begin d_re = 1'b1; d_inv = 1'b0; d_last = 1'b1; end
      default: begin
        case (op_q)
          3'd0: begin d_we = 1'b1; d_inv = 1'b1; d_mask = 2'd1; end
          3'd1: begin d_re = 1'b1; d_inv = 1'b1; d_mask = 2'd1; end
          3'd2: begin d_we = 1'b1; d_inv = 1'b0; d_mask = 2'd0; end
          3'd3: begin d_we = 1'b1; d_inv = 1'b1; d_mask = 2'd2; end
          default: begin d_re = 1'b1; d_inv = 1'b1; d_mask = 2'd2; d_last = 1'b1; end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= S_IDLE;
      start_q      <= 1'b0;
      abort_q      <= 1'b0;
      wait_q       <= '0;
      bg_q         <= 1'b0;
      elem_q       <= '0;
      op_q         <= '0;
      acnt_q       <= '0;
      bist_running <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= 1'b0;
      bc_clear     <= 1'b0;
      bc_en        <= 1'b0;
      bc_men       <= 1'b0;
      bc_we        <= 1'b0;
      bc_re        <= 1'b0;
      bc_addr      <= '0;
      bc_inv       <= 1'b0;
      bc_checker   <= 1'b0;
      bc_mask      <= '0;
    end else begin
      start_q  <= bist_start;
      bc_clear <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (start_rise && bist_mode) begin
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            state_q   <= S_WAIT;
          end
        end
        S_WAIT: begin
          if (!bist_mode) begin
            state_q <= S_IDLE;
          end else if (engine_idle) begin
            state_q      <= S_HOLD;
            bist_running <= 1'b1;
            bc_clear     <= 1'b1;
            abort_q      <= 1'b0;
            wait_q       <= 3'(HOLD_CYCLES - 1);
          end
        end
        S_HOLD: begin
          if (!bist_mode) begin
            abort_q <= 1'b1;
            state_q <= S_EXIT1;
          end else if (wait_q == '0) begin
            bc_en   <= 1'b1;
            state_q <= S_ENTER;
            bg_q    <= 1'b0;
            elem_q  <= '0;
            op_q    <= '0;
            acnt_q  <= '0;
          end else begin
            wait_q <= wait_q - 1'b1;
          end
        end
        S_ENTER: begin
          if (!bist_mode) begin
            abort_q <= 1'b1;
            state_q <= S_EXIT1;
          end else begin
            state_q <= S_RUN;
          end
        end
        S_RUN: begin
          if (!bist_mode) begin
            abort_q <= 1'b1;
            bc_men  <= 1'b0;
            bc_we   <= 1'b0;
            bc_re   <= 1'b0;
            state_q <= S_EXIT1;
          end else begin
            bc_men     <= 1'b1;
            bc_we      <= d_we;
            bc_re      <= d_re;
            bc_inv     <= d_inv;
            bc_mask    <= d_mask;
            bc_checker <= bg_q;
            bc_addr    <= d_down ? ~acnt_q : acnt_q;
            if (!d_last) begin
              op_q <= op_q + 1'b1;
            end else begin
              op_q <= '0;
              acnt_q <= acnt_q + 1'b1;
              if (acnt_q == 8'hFF) begin
                if (elem_q == 3'd6) begin
                  elem_q <= '0;
                  bg_q   <= 1'b1;
                  if (bg_q) state_q <= S_EXIT1;
                end else begin
                  elem_q <= elem_q + 1'b1;
                end
              end
            end
          end
        end
        S_EXIT1: begin
          bc_men  <= 1'b0;
          bc_we   <= 1'b0;
          bc_re   <= 1'b0;
          state_q <= S_EXIT2;
        end
        S_EXIT2: begin
          bc_en   <= 1'b0;
          wait_q  <= 3'(DRAIN_CYCLES - 1);
          state_q <= S_DRAIN;
        end
        default: begin                       // S_DRAIN
          if (wait_q != '0) begin
            wait_q <= wait_q - 1'b1;
          end else begin
            bist_running <= 1'b0;
            state_q      <= S_IDLE;
            if (!abort_q) begin
              bist_done <= 1'b1;
              bist_fail <= |fail_bits;
            end
          end
        end
      endcase
    end
  end

  // The macros are held for BIST exactly while the test runs (one register).
  assign bc_hold = bist_running;

  assign fail_bits = {out_fail[1], out_fail[0],
                      chip_fail[3][1], chip_fail[2][1], chip_fail[1][1], chip_fail[0][1],
                      chip_fail[3][0], chip_fail[2][0], chip_fail[1][0], chip_fail[0][0]};

endmodule
