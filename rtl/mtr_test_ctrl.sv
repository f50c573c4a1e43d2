// Test control: reset synchronizers for both domains (test_mode bypass),
// synchronizers for bist_mode and bist_start, mode decode, the clock gate test
// enable, and the gated macro clock mem_clk for all twelve macros.
//
// Macro clock timing: a requester presents a request in cycle t with its busy
// flag high in that cycle; gate_en, a register, is then high in cycle t+1; the
// gate's latch passes it during the low phase of cycle t+1, so edge t+2 reaches
// the macros. That is the edge at which the pairs' input registers (loaded at
// edge t+1) are sampled. After the last busy cycle the gate stays open for
// TAIL_CYCLES more edges.
module mtr_test_ctrl #(
  parameter int TAIL_CYCLES = 3
) (
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,            // pin, asynchronous
  input  logic reg_rst_n,        // pin, asynchronous
  input  logic test_mode,        // pin, static
  input  logic scan_en,          // pin
  input  logic bist_mode,        // pin, asynchronous
  input  logic bist_start,       // pin, asynchronous
  input  logic fetch_busy,
  input  logic search_busy,
  input  logic drain_busy,
  input  logic bist_running,
  output logic rst_n_core,       // synchronized rst_n for clk
  output logic reg_rst_n_core,   // synchronized reg_rst_n for reg_clk
  output logic bist_mode_sync,
  output logic bist_start_sync,
  output logic mode_bist,        // bist_mode_sync and not test_mode
  output logic cg_test_en,       // test pin of every clock gate (scan_en)
  output logic mem_clk           // gated macro clock
);

  mtr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  mtr_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_rst_n_core)
  );

  mtr_sync #(.RESET_VALUE(1'b0)) u_bist_mode_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (bist_mode),
    .q     (bist_mode_sync)
  );

  mtr_sync #(.RESET_VALUE(1'b0)) u_bist_start_sync (
    .clk   (clk),
    .rst_n (rst_n_core),
    .d     (bist_start),
    .q     (bist_start_sync)
  );

  assign mode_bist  = bist_mode_sync & ~test_mode;
  assign cg_test_en = scan_en;

  // MACRO CLOCK GATE
  localparam int TW = $clog2(TAIL_CYCLES + 1);
  logic          any_busy;
  logic [TW-1:0] tail_q;
  logic          gate_en_q;

  assign any_busy = fetch_busy | search_busy | drain_busy | bist_running;

  always_ff @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      tail_q    <= '0;
      gate_en_q <= 1'b0;
    end else begin
      if (any_busy)
        tail_q <= TW'(TAIL_CYCLES);
      else if (tail_q != '0)
        tail_q <= tail_q - 1'b1;
      gate_en_q <= any_busy | (tail_q != '0);
    end
  end

  mtr_clock_gate u_mem_cg (
    .clk         (clk),
    .enable      (gate_en_q),
    .test_enable (cg_test_en),
    .gated_clk   (mem_clk)
  );

endmodule
