// Testbench comparing correlator results with the reference.
module mtr_corr_tb #(
  parameter int LOG2N = mtr_pkg::LOG2N,
  parameter int LATENCY = 37              // finish to result_valid
);

  localparam int DEPTH = 1 << 17;

  logic               clk;
  logic               rst_n = 1'b0;
  logic               clear = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic               finish = 1'b0;
  logic [15:0]        walk_dc_scale = '0;
  logic [15:0]        vel_scale = '0;
  logic [15:0]        offset_scale = '0;
  logic [15:0]        hit_line = '0;
  logic               result_valid;
  logic [15:0]        angle;
  logic [7:0]         centroid_bin;
  logic [15:0]        walk_dc;
  logic [15:0]        velocity;
  logic [15:0]        azimuth_offset;
  logic [15:0]        relocated_line;

  mtr_corr #(.LOG2N(LOG2N)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [91:0] stimulus [DEPTH];
  logic [87:0] expected [256];

  int    cycles;
  int    targets;
  int    now = 0;
  int    finished = -1;
  int    seen = 0;
  int    errors = 0;
  string stimulus_file;
  string expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("targets=%d", targets)
        || cycles <= 0 || cycles > DEPTH || targets <= 0 || targets > 256) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=COUNT +targets=COUNT");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, targets - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      {clear, in_valid, in_first, finish, in_i, in_q, walk_dc_scale, vel_scale, offset_scale,
       hit_line} = stimulus[cycle];
    end
    repeat (40) @(negedge clk);

    $display("mtr_corr_tb N=%0d: %0d of %0d results checked, %0d errors", 1 << LOG2N, seen, targets,
             errors);
    if (errors != 0 || seen != targets) begin
      $fatal(1, "correlator check failed");
    end
    $finish;
  end

  // Every result pulse takes the next expected record in order, LATENCY cycles
  // after finish, both sampled at the edge that ends their cycle.
  always @(posedge clk) begin
    now++;
    if (finish) begin
      finished = now;
    end
    if (rst_n && result_valid === 1'b1) begin
      if (now - finished != LATENCY) begin
        errors++;
        $display("result %0d came %0d cycles after finish", seen, now - finished);
      end
      if (seen >= targets) begin
        errors++;
        $display("result %0d was not expected", seen);
      end else if ({angle, centroid_bin, walk_dc, velocity, azimuth_offset, relocated_line}
                   !== expected[seen]) begin
        errors++;
        $display("result %0d: %h, expected %h", seen,
                 {angle, centroid_bin, walk_dc, velocity, azimuth_offset, relocated_line}, expected[seen]);
      end
      seen++;
    end
  end

endmodule
