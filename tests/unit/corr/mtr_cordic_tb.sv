// Testbench comparing CORDIC angles and latency with the reference.
module mtr_cordic_tb;

  localparam int LATENCY = 20;
  localparam int DEPTH = 4096;

  logic               clk;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic signed [35:0] x_in = '0;
  logic signed [35:0] y_in = '0;
  logic               done;
  logic [15:0]        angle;

  mtr_cordic dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  logic [71:0] stimulus [DEPTH];
  logic [15:0] expected [DEPTH];

  int    count;
  int    errors = 0;
  string stimulus_file;
  string expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("count=%d", count) || count <= 0 || count > DEPTH) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +count=VECTORS");
    end
    $readmemh(stimulus_file, stimulus, 0, count - 1);
    $readmemh(expected_file, expected, 0, count - 1);

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int vector = 0; vector < count; vector++) begin
      @(negedge clk);
      {x_in, y_in} = stimulus[vector];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      for (int wait_cycles = 1; wait_cycles <= LATENCY; wait_cycles++) begin
        if (done !== (wait_cycles == LATENCY)) begin
          errors++;
          $display("vector %0d: done is %b after %0d cycles", vector, done, wait_cycles);
        end
        if (wait_cycles < LATENCY) begin
          @(negedge clk);
        end
      end
      if (angle !== expected[vector]) begin
        errors++;
        if (errors <= 10) begin
          $display("vector %0d: x %0d y %0d angle %h, expected %h", vector, x_in, y_in, angle,
                   expected[vector]);
        end
      end
    end

    $display("mtr_cordic_tb latency %0d: %0d vectors checked, %0d errors", LATENCY, count, errors);
    if (errors != 0) begin
      $fatal(1, "CORDIC check failed");
    end
    $finish;
  end

endmodule
