// Testbench comparing every transform output word with the reference.
module mtr_fft_tb #(
  parameter int LOG2N = mtr_pkg::LOG2N
);

  localparam int LATENCY = (LOG2N == mtr_pkg::LOG2N) ? mtr_pkg::FFT_LATENCY
                                                     : (1 << LOG2N) + LOG2N + 5;
  localparam int DEPTH = 1 << 16;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_first = 1'b0;
  logic               in_inverse = 1'b0;
  logic [7:0]         in_tag = '0;
  logic signed [11:0] in_i = '0;
  logic signed [11:0] in_q = '0;
  logic               out_valid;
  logic               out_first;
  logic               out_inverse;
  logic [7:0]         out_tag;
  logic signed [14:0] out_i;
  logic signed [14:0] out_q;
  logic               out_sat;

  mtr_fft #(.LOG2N(LOG2N), .TAG_W(8)) dut (.*);

  always #5 clk = ~clk;

  logic [35:0] stimulus [DEPTH];
  logic [43:0] expected [DEPTH];

  int    cycles;
  int    checked = 0;
  int    errors = 0;
  string stimulus_file;
  string expected_file;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles <= 0 || cycles > DEPTH) begin
      $fatal(1, "usage: +stimulus=FILE +expected=FILE +cycles=COUNT");
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $readmemh(expected_file, expected, 0, cycles - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge clk);
      check(cycle - LATENCY);
      if (cycle < cycles) begin
        {in_valid, in_first, in_inverse, in_tag, in_i, in_q} = stimulus[cycle][34:0];
      end else begin
        {in_valid, in_first, in_inverse, in_tag, in_i, in_q} = '0;
      end
    end

    $display("mtr_fft_tb N=%0d latency %0d: %0d words checked, %0d errors", 1 << LOG2N, LATENCY,
             checked, errors);
    if (errors != 0 || checked == 0) begin
      $fatal(1, "transform check failed");
    end
    $finish;
  end

  // Output seen in a cycle belongs to the input cycle LATENCY earlier.
  task automatic check(input int source);
    logic [43:0] want;

    want = (source >= 0) ? expected[source] : '0;
    if (out_valid !== want[41]) begin
      report(source, "valid", 32'(out_valid), 32'(want[41]));
    end else if (want[41]) begin
      checked++;
      if ({out_first, out_inverse, out_sat, out_tag} !== want[40:30]) begin
        report(source, "first/inverse/sat/tag", 32'({out_first, out_inverse, out_sat, out_tag}),
               32'(want[40:30]));
      end else if ({out_i, out_q} !== want[29:0]) begin
        report(source, "data", 32'({out_i, out_q}), 32'(want[29:0]));
      end
    end
  endtask

  task automatic report(input int source, input string field, input logic [31:0] seen,
                        input logic [31:0] want);
    errors++;
    if (errors <= 10) begin
      $display("input cycle %0d: %s is %h, expected %h", source, field, seen, want);
    end
  endtask

endmodule
