// Queue bench: order, full queue, det_ready timing, reset and bist_mode against a cycle model.
`timescale 1ns/1ps
module mtr_desc_queue_tb;

  localparam int DEPTH = 4;
  localparam int CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.759 clk = ~clk;

  // DEVICE UNDER TEST
  logic        bist_mode = 1'b0;
  logic        det_valid = 1'b0;
  logic        det_ready;
  logic [63:0] det_data = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [47:0] desc_data;
  logic        queue_full;
  logic        empty;

  mtr_desc_queue dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bist_mode  (bist_mode),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_data   (det_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .queue_full (queue_full),
    .empty      (empty)
  );

  int error_count = 0;
  int cycle = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // MODEL
  // held counts descriptors taken at the pins and not yet popped. det_ready
  // after an edge is (held + det_ready - pop < 4) and not bist_mode, all as
  // seen before that edge.
  logic [47:0] scoreboard [$];
  int          held = 0;
  int          stored = 0;                 // held less the one in the port register
  logic        expect_ready = 1'b0;
  bit          reset_seen = 1'b0;
  int          accepted = 0;
  int          popped = 0;
  int          full_cycles = 0;
  int          stream_run = 0;
  int          longest_run = 0;

  // stimulus knobs, changed by phase
  int valid_pct = 50;
  int ready_pct = 50;
  int bist_pct = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held = 0;
      stored = 0;
      scoreboard.delete();
      expect_ready <= 1'b0;
      reset_seen = 1'b1;
    end else begin
      logic take;
      logic pop;
      logic next_ready;
      cycle <= cycle + 1;
      take = det_valid && det_ready;
      pop = desc_valid && desc_ready;

      // outputs seen in this cycle
      if (det_ready !== expect_ready) begin
        fail($sformatf("det_ready %b, want %b (held %0d)", det_ready, expect_ready, held));
      end
      if (queue_full !== (held == DEPTH)) fail($sformatf("queue_full %b, held %0d", queue_full, held));
      if (empty !== (held == 0)) fail($sformatf("empty %b, held %0d", empty, held));
      if (desc_valid !== (stored != 0)) fail($sformatf("desc_valid %b, stored %0d", desc_valid, stored));
      if (held > DEPTH) fail($sformatf("%0d descriptors held", held));
      if (take && held == DEPTH) fail("descriptor taken while full");
      if (queue_full) full_cycles++;

      if (pop) begin
        if (scoreboard.size() == 0) begin
          fail("pop from an empty queue");
        end else begin
          if (desc_data !== scoreboard[0]) begin
            fail($sformatf("descriptor %h, want %h", desc_data, scoreboard[0]));
          end
          void'(scoreboard.pop_front());
        end
        popped++;
      end
      if (take) begin
        scoreboard.push_back(det_data[47:0]);
        accepted++;
      end

      if (take && desc_ready && valid_pct == 100) begin
        stream_run++;
        if (stream_run > longest_run) longest_run = stream_run;
      end else begin
        stream_run = 0;
      end

      // model state after the edge
      next_ready = ((held + int'(det_ready) - int'(pop)) < DEPTH) && !bist_mode;
      held = held + int'(take) - int'(pop);
      stored = held - int'(take);
      expect_ready <= next_ready;
    end
  end

  // STIMULUS
  // det_valid may fall without a handshake, since the port is not AXI.
  always @(posedge clk) begin
    if (rst_n) begin
      if (!(det_valid && !det_ready) || ($urandom % 8 == 0)) begin
        det_valid <= ($urandom % 100) < valid_pct;
        det_data <= {$urandom, $urandom};
      end
      desc_ready <= ($urandom % 100) < ready_pct;
      if (bist_pct != 0) begin
        bist_mode <= ($urandom % 100) < bist_pct;
      end
    end
  end

  // RESET CHECKS
  always @(posedge clk) begin
    if (!rst_n && det_ready !== 1'b0) fail("det_ready high in reset");
  end

  task automatic run(input int cycles, input int valid, input int ready, input int bist);
    valid_pct = valid;
    ready_pct = ready;
    bist_pct = bist;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int unused_seed;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    unused_seed = $urandom(seed);

    // an edge on rst_n, as at power-up, before any clock
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // fill with the sink stalled, then drain
    run(60, 100, 0, 0);
    if (!queue_full) fail("queue not full with the sink stalled");
    run(60, 0, 100, 0);
    if (!empty) fail("queue not empty after draining");

    // streaming with both sides ready: one descriptor a cycle
    run(200, 100, 100, 0);

    // random traffic, then random bist_mode
    run(CYCLES / 2, 50, 50, 0);
    run(CYCLES / 4, 70, 20, 0);
    run(CYCLES / 8, 60, 60, 30);
    bist_mode <= 1'b0;

    // reset in the middle of traffic
    valid_pct = 80;
    ready_pct = 10;
    repeat (37) @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    run(CYCLES / 8, 50, 50, 0);

    if (longest_run < 150) fail($sformatf("longest one-a-cycle run %0d", longest_run));
    if (full_cycles == 0) fail("queue never full");
    if (error_count == 0) begin
      $display("queue: PASS %0d accepted, %0d popped, %0d full cycles, longest run %0d",
               accepted, popped, full_cycles, longest_run);
    end else begin
      $display("queue: FAIL %0d errors", error_count);
      $fatal(1, "queue bench failed");
    end
    $finish;
  end

endmodule
