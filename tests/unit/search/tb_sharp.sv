// Sharpness bench: replays generated vectors and checks every cycle.
module tb_sharp;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic               in_valid = 1'b0;
  logic               in_last = 1'b0;
  logic [4:0]         in_pass = '0;
  logic signed [14:0] in_i = '0;
  logic signed [14:0] in_q = '0;
  logic               best_clear = 1'b0;
  logic               result_valid;
  logic [4:0]         result_pass;
  logic [43:0]        result_sharpness;
  logic [14:0]        result_peak;
  logic [4:0]         best_pass;
  logic [43:0]        best_sharpness;
  logic [14:0]        best_peak;

  mtr_sharp dut (.*);

  int stim_fd;
  int expect_fd;
  int checks = 0;
  int errors = 0;
  int results = 0;
  int saturated = 0;
  string dir;

  logic [63:0] s_v, s_last, s_pass, s_i, s_q, s_clear;
  logic [63:0] e_v, e_pass, e_sharp, e_peak, e_bpass, e_bsharp, e_bpeak;

  task automatic fail(input string what, input int cycle, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 10) begin
      $display("sharp: cycle %0d %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    stim_fd = $fopen({dir, "/stim.hex"}, "r");
    expect_fd = $fopen({dir, "/expect.hex"}, "r");
    if (stim_fd == 0 || expect_fd == 0) begin
      $fatal(1, "sharp: vectors not found in %s", dir);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      if ($fscanf(expect_fd, "%h %h %h %h %h %h %h\n",
                  e_v, e_pass, e_sharp, e_peak, e_bpass, e_bsharp, e_bpeak) != 7) begin
        break;
      end
      checks++;
      if (result_valid !== e_v[0]) fail("result_valid", cycle, 64'(result_valid), e_v);
      if (e_v[0]) begin
        results++;
        saturated += int'(e_sharp[43:0] == {44{1'b1}});
        if (result_pass !== e_pass[4:0]) fail("result_pass", cycle, 64'(result_pass), e_pass);
        if (result_sharpness !== e_sharp[43:0]) fail("result_sharpness", cycle, 64'(result_sharpness), e_sharp);
        if (result_peak !== e_peak[14:0]) fail("result_peak", cycle, 64'(result_peak), e_peak);
      end
      if (best_pass !== e_bpass[4:0]) fail("best_pass", cycle, 64'(best_pass), e_bpass);
      if (best_sharpness !== e_bsharp[43:0]) fail("best_sharpness", cycle, 64'(best_sharpness), e_bsharp);
      if (best_peak !== e_bpeak[14:0]) fail("best_peak", cycle, 64'(best_peak), e_bpeak);
      if ($fscanf(stim_fd, "%h %h %h %h %h %h\n", s_v, s_last, s_pass, s_i, s_q, s_clear) == 6) begin
        in_valid = s_v[0];
        in_last = s_last[0];
        in_pass = s_pass[4:0];
        in_i = s_i[14:0];
        in_q = s_q[14:0];
        best_clear = s_clear[0];
      end else begin
        in_valid = 1'b0;
        in_last = 1'b0;
        best_clear = 1'b0;
      end
    end
    if (results < 10 || errors != 0) begin
      $display("sharp: FAIL, %0d errors in %0d cycles, %0d results", errors, checks, results);
      $fatal(1, "sharp: mismatch");
    end
    $display("sharp: PASS, %0d cycles, %0d results, %0d saturated", checks, results, saturated);
    $finish;
  end
endmodule
