// Interpolator bench: replays generated vectors and checks every cycle.
module tb_interp;
  localparam int LOG2N = mtr_pkg::LOG2N;
  localparam int SIDE_W = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic                     ks_valid = 1'b0;
  logic signed [LOG2N-1:0]  ks = '0;
  logic signed [15:0]       walk = '0;
  logic                     shift_valid;
  logic signed [LOG2N+3:0]  shift_m;
  logic [5:0]               shift_f;
  logic                     in_valid = 1'b0;
  logic [5:0]               in_f = '0;
  logic signed [11:0]       in_a_i = '0;
  logic signed [11:0]       in_a_q = '0;
  logic signed [11:0]       in_b_i = '0;
  logic signed [11:0]       in_b_q = '0;
  logic [SIDE_W-1:0]        in_side = '0;
  logic                     out_valid;
  logic signed [11:0]       out_i;
  logic signed [11:0]       out_q;
  logic [SIDE_W-1:0]        out_side;

  mtr_interp #(.SIDE_W(SIDE_W)) dut (.*);

  int stim_fd;
  int expect_fd;
  int checks = 0;
  int errors = 0;
  string dir;

  // stimulus fields
  logic [31:0] s_kv, s_ks, s_walk, s_iv, s_f, s_ai, s_aq, s_bi, s_bq, s_side;
  // expected fields
  logic [31:0] e_sv, e_m, e_f, e_ov, e_i, e_q, e_side;

  task automatic fail(input string what, input int cycle, input logic [31:0] got, input logic [31:0] want);
    errors++;
    if (errors <= 10) begin
      $display("interp: cycle %0d %s is %h, expected %h", cycle, what, got, want);
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      dir = ".";
    end
    stim_fd = $fopen({dir, "/stim.hex"}, "r");
    expect_fd = $fopen({dir, "/expect.hex"}, "r");
    if (stim_fd == 0 || expect_fd == 0) begin
      $fatal(1, "interp: vectors not found in %s", dir);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(negedge clk);
      if ($fscanf(expect_fd, "%h %h %h %h %h %h %h\n", e_sv, e_m, e_f, e_ov, e_i, e_q, e_side) != 7) begin
        break;
      end
      checks++;
      if (shift_valid !== e_sv[0]) fail("shift_valid", cycle, 32'(shift_valid), e_sv);
      if (e_sv[0] && (shift_m !== e_m[LOG2N+3:0] || shift_f !== e_f[5:0])) begin
        fail("shift_m", cycle, 32'(shift_m), e_m);
        fail("shift_f", cycle, 32'(shift_f), e_f);
      end
      if (out_valid !== e_ov[0]) fail("out_valid", cycle, 32'(out_valid), e_ov);
      if (e_ov[0] && (out_i !== e_i[11:0] || out_q !== e_q[11:0] || out_side !== e_side[SIDE_W-1:0])) begin
        fail("out_i", cycle, 32'(out_i), e_i);
        fail("out_q", cycle, 32'(out_q), e_q);
        fail("out_side", cycle, 32'(out_side), e_side);
      end
      if ($fscanf(stim_fd, "%h %h %h %h %h %h %h %h %h %h\n",
                  s_kv, s_ks, s_walk, s_iv, s_f, s_ai, s_aq, s_bi, s_bq, s_side) == 10) begin
        ks_valid = s_kv[0];
        ks = s_ks[LOG2N-1:0];
        walk = s_walk[15:0];
        in_valid = s_iv[0];
        in_f = s_f[5:0];
        in_a_i = s_ai[11:0];
        in_a_q = s_aq[11:0];
        in_b_i = s_bi[11:0];
        in_b_q = s_bq[11:0];
        in_side = s_side[SIDE_W-1:0];
      end else begin
        ks_valid = 1'b0;
        in_valid = 1'b0;
      end
    end
    if (checks < 100 || errors != 0) begin
      $display("interp: FAIL, %0d errors in %0d cycles", errors, checks);
      $fatal(1, "interp: mismatch");
    end
    $display("interp: PASS, %0d cycles", checks);
    $finish;
  end
endmodule
