// Phase rotation bench: replays generated vectors and checks every cycle.
module tb_phase;
  localparam int LOG2N = mtr_pkg::LOG2N;
  localparam int SIDE_W = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                     issue_valid = 1'b0;
  logic signed [LOG2N-1:0]  issue_ks = '0;
  logic [31:0]              issue_rate = '0;
  logic                     in_valid = 1'b0;
  logic signed [11:0]       in_i = '0;
  logic signed [11:0]       in_q = '0;
  logic [SIDE_W-1:0]        in_side = '0;
  logic                     out_valid;
  logic signed [11:0]       out_i;
  logic signed [11:0]       out_q;
  logic                     out_sat;
  logic [SIDE_W-1:0]        out_side;

  mtr_phase #(.SIDE_W(SIDE_W)) dut (.*);

  int stim_fd;
  int expect_fd;
  int checks = 0;
  int errors = 0;
  int saturated = 0;
  string dir;

  logic [31:0] s_iv, s_ks, s_rate, s_v, s_i, s_q, s_side;
  logic [31:0] e_v, e_i, e_q, e_sat, e_side;

  task automatic fail(input string what, input int cycle, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 10) begin
      $display("phase: cycle %0d %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    stim_fd = $fopen({dir, "/stim.hex"}, "r");
    expect_fd = $fopen({dir, "/expect.hex"}, "r");
    if (stim_fd == 0 || expect_fd == 0) begin
      $fatal(1, "phase: vectors not found in %s", dir);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      if ($fscanf(expect_fd, "%h %h %h %h %h\n", e_v, e_i, e_q, e_sat, e_side) != 5) begin
        break;
      end
      checks++;
      if (out_valid !== e_v[0]) fail("out_valid", cycle, 32'(out_valid), e_v);
      if (e_v[0]) begin
        if (out_i !== e_i[11:0]) fail("out_i", cycle, 32'(out_i), e_i);
        if (out_q !== e_q[11:0]) fail("out_q", cycle, 32'(out_q), e_q);
        if (out_sat !== e_sat[0]) fail("out_sat", cycle, 32'(out_sat), e_sat);
        if (out_side !== e_side[SIDE_W-1:0]) fail("out_side", cycle, 32'(out_side), e_side);
        saturated += int'(e_sat[0]);
      end
      if ($fscanf(stim_fd, "%h %h %h %h %h %h %h\n", s_iv, s_ks, s_rate, s_v, s_i, s_q, s_side) == 7) begin
        issue_valid = s_iv[0];
        issue_ks = s_ks[LOG2N-1:0];
        issue_rate = s_rate;
        in_valid = s_v[0];
        in_i = s_i[11:0];
        in_q = s_q[11:0];
        in_side = s_side[SIDE_W-1:0];
      end else begin
        issue_valid = 1'b0;
        in_valid = 1'b0;
      end
    end
    if (checks < 100 || saturated == 0 || errors != 0) begin
      $display("phase: FAIL, %0d errors in %0d cycles, %0d saturated samples", errors, checks, saturated);
      $fatal(1, "phase: mismatch");
    end
    $display("phase: PASS, %0d cycles, %0d saturated samples", checks, saturated);
    $finish;
  end
endmodule
