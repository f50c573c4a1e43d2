// Self-checking testbench for the sharpness level arithmetic of mtr_sharp.

module sharp_level_tb;

  localparam longint SHARP_MAX = (64'd1 << 44) - 1;
  localparam int LEVEL_MAX = 65535;
  localparam int ERROR_LIMIT = 10;

  // DUT
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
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

  always #5 clk = ~clk;

  // COUNTS
  int     errors = 0;
  int     checked = 0;
  int     first_wrong_level = -1;
  longint cycles = 0;

  // REFERENCE MODEL
  typedef struct {
    int     pass_number;
    longint sharpness;
    int     peak;
    int     level;                             // -1 for a pass of several outputs
    string  label;
  } result_t;

  result_t expected[$];
  longint  model_sum;
  int      model_peak;
  int      model_outputs;
  int      model_level;
  bit      hit [LEVEL_MAX + 1];

  bit      model_held;
  int      model_best_pass;
  longint  model_best_sharpness;
  int      model_best_peak;

  function automatic int level_of(int i, int q);
    longint power = longint'(i) * i + longint'(q) * q + 512;
    return (power >> 10) > longint'(LEVEL_MAX) ? LEVEL_MAX : int'(power >> 10);
  endfunction

  function automatic int magnitude(int x);
    return x < 0 ? -x : x;
  endfunction

  // INPUT SEARCH
  function automatic longint isqrt(longint x);
    longint r = longint'($sqrt(real'(x)));
    while (r * r > x) r--;
    while ((r + 1) * (r + 1) <= x) r++;
    return r;
  endfunction

  // Finds a >= b >= 0 with low <= a^2 + b^2 <= high, trying the largest a first.
  function automatic bit find_pair(longint low, longint high, output int a, output int b);
    for (longint x = isqrt(high); x >= 0; x--) begin
      longint rest = low - x * x;
      longint y = (rest <= 0) ? 0 : isqrt(rest - 1) + 1;
      if (y > x) return 1'b0;
      if (x * x + y * y <= high) begin
        a = int'(x);
        b = int'(y);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The variant picks the signs (bits 0 and 1) and swaps I and Q (bit 2).
  function automatic void place(int a, int b, int variant, output int i, output int q);
    int x = variant[0] ? -a : a;
    int y = variant[1] ? -b : b;
    i = variant[2] ? y : x;
    q = variant[2] ? x : y;
  endfunction

  function automatic void level_input(int level, int variant, output int i, output int q);
    int a, b;
    longint low = longint'(level) * 1024 - 512;
    if (!find_pair(low < 0 ? 0 : low, longint'(level) * 1024 + 511, a, b))
      $fatal(1, "no input found for level %0d", level);
    place(a, b, variant, i, q);
  endfunction

  // STIMULUS
  task automatic send(int i, int q, bit is_last, int pass_number, string label = "");
    @(negedge clk);
    in_valid = 1'b1;
    in_i = 15'(i);
    in_q = 15'(q);
    in_last = is_last;
    in_pass = 5'(pass_number);

    model_level = level_of(i, q);
    model_sum += longint'(model_level) * model_level;
    if (model_sum > SHARP_MAX) model_sum = SHARP_MAX;
    if (magnitude(i) > model_peak) model_peak = magnitude(i);
    if (magnitude(q) > model_peak) model_peak = magnitude(q);
    model_outputs++;

    if (is_last) begin
      if (model_outputs == 1) hit[model_level] = 1'b1;
      expected.push_back('{pass_number, model_sum, model_peak,
                           model_outputs == 1 ? model_level : -1,
                           label != "" ? label : $sformatf("I %0d Q %0d, q %0d", i, q, model_level)});
      model_sum = 0;
      model_peak = 0;
      model_outputs = 0;
    end
  endtask

  task automatic pause(int count);
    repeat (count) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_last = 1'b0;
    end
  endtask

  task automatic drain();
    pause(1);
    while (expected.size() != 0) pause(1);
  endtask

  task automatic clear_best();
    drain();
    best_clear = 1'b1;
    @(negedge clk);
    best_clear = 1'b0;
    model_held = 1'b0;
  endtask

  int pass_count = 0;

  task automatic single(int i, int q);
    send(i, q, 1'b1, pass_count % 32);
    pass_count++;
  endtask

  task automatic levels_pass(int pass_number, int levels[$], int gap = 0);
    int i, q;
    foreach (levels[k]) begin
      level_input(levels[k], k, i, q);
      send(i, q, k == levels.size() - 1, pass_number,
           $sformatf("pass %0d of %0d outputs", pass_number, levels.size()));
      pause(gap);
    end
  endtask

  // Sends count clamped outputs (|I| >= 8192) and then one output at the tail level.
  task automatic clamped_pass(int pass_number, int count, int tail, string label);
    int i, q;
    for (int k = 0; k < count; k++) begin
      i = 8192 + (k * 97) % 8192;
      q = (k * 389) % 32768 - 16384;
      send(k[0] ? -i : i, q, 1'b0, pass_number);
    end
    level_input(tail, count, i, q);
    send(i, q, 1'b1, pass_number, label);
  endtask

  task automatic expect_best(int pass_number);
    drain();
    if (best_pass != 5'(pass_number)) begin
      $display("%%Error: best pass %0d, expected %0d", best_pass, pass_number);
      errors++;
    end
  endtask

  // CHECKER
  task automatic compare(result_t e, string what, longint got, longint want);
    if (got == want) return;
    errors++;
    if (e.level >= 0 && first_wrong_level < 0) first_wrong_level = e.level;
    if (errors <= ERROR_LIMIT)
      $display("%%Error: %s: %s %0d, expected %0d", e.label, what, got, want);
  endtask

  always @(posedge clk) begin
    result_t e;
    cycles++;
    if (result_valid) begin
      if (expected.size() == 0) begin
        $display("%%Error: result for pass %0d with none expected", result_pass);
        errors++;
      end else begin
        e = expected.pop_front();
        checked++;
        compare(e, "pass", longint'(result_pass), longint'(e.pass_number));
        compare(e, "sharpness", longint'(result_sharpness), e.sharpness);
        compare(e, "peak", longint'(result_peak), longint'(e.peak));

        if (!model_held || e.sharpness > model_best_sharpness ||
            (e.sharpness == model_best_sharpness && e.pass_number < model_best_pass)) begin
          model_held = 1'b1;
          model_best_pass = e.pass_number;
          model_best_sharpness = e.sharpness;
          model_best_peak = e.peak;
        end
        compare(e, "best pass", longint'(best_pass), longint'(model_best_pass));
        compare(e, "best sharpness", longint'(best_sharpness), model_best_sharpness);
        compare(e, "best peak", longint'(best_peak), longint'(model_best_peak));
      end
    end
  end

  // WATCHDOG
  initial begin
    #20_000_000;
    $fatal(1, "timeout with %0d results outstanding", expected.size());
  end

  // TEST SEQUENCE
  initial begin
    int i, q, a, b, reached;
    longint target;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;

    // every level once
    for (int level = 0; level <= LEVEL_MAX; level++) begin
      level_input(level, level, i, q);
      single(i, q);
    end

    // both axes, into the clamp
    for (int x = -16384; x <= 16383; x++) begin
      single(x, 0);
      single(0, x);
    end

    // corners
    single(-16384, -16384);
    single(-16384, 16383);
    single(16383, -16384);
    single(16383, 16383);

    // either side of the clamp at power 2^26
    for (target = 64'd67108351; !find_pair(target, target, a, b); target--) ;
    for (int v = 0; v < 8; v++) begin
      place(a, b, v, i, q);
      single(i, q);
    end
    for (target = 64'd67108352; !find_pair(target, target, a, b); target++) ;
    for (int v = 0; v < 8; v++) begin
      place(a, b, v, i, q);
      single(i, q);
    end

    // saturating sums
    // 4096 clamped outputs leave 536,866,815 below 2^44 - 1, so a tail of 23,170^2 stays
    // under and 23,171^2 crosses.
    clamped_pass(1, 4096, 23170, "4096 x 65535 + 23170");
    clamped_pass(2, 4096, 23171, "4096 x 65535 + 23171");
    // Ten thousand outputs pass 2^45, so a sum that wrapped instead of holding would show.
    clamped_pass(3, 9999, LEVEL_MAX, "10000 x 65535");

    // sum and peak restart
    levels_pass(4, '{5, 7});

    // best pass and ties
    clear_best();
    levels_pass(7, '{300, 400}, 2);
    levels_pass(3, '{400, 300});
    levels_pass(9, '{500});
    expect_best(3);
    levels_pass(12, '{300, 400, 1});
    levels_pass(4, '{499, 1});
    levels_pass(2, '{1, 500}, 1);
    expect_best(2);
    clear_best();
    levels_pass(30, '{1});
    levels_pass(31, '{1});
    levels_pass(0, '{0});
    expect_best(30);

    drain();
    pause(8);

    // SUMMARY
    reached = 0;
    foreach (hit[n]) reached += hit[n];
    $display("levels reached %0d of %0d, results checked %0d, cycles %0d",
             reached, LEVEL_MAX + 1, checked, cycles);
    if (reached != LEVEL_MAX + 1) begin
      $display("%%Error: %0d levels never reached", LEVEL_MAX + 1 - reached);
      errors++;
    end
    if (errors != 0) begin
      if (first_wrong_level >= 0) $display("first wrong level q = %0d", first_wrong_level);
      $fatal(1, "FAIL with %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
