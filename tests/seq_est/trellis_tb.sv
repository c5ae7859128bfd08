// GMSK trellis unit testbench

module trellis_tb;

  localparam int STEPS = 24;
  localparam int RANDOM_SEQUENCES = 300;
  localparam int METRIC_MOD = 1 << 20;
  localparam int METRIC_HALF = 1 << 19;
  localparam int FREE = -1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // design under test, GMSK side only
  logic         init;
  logic         gmsk_step;
  logic [303:0] gmsk_branch;
  logic [15:0]  gmsk_allowed;
  logic [15:0]  gmsk_decision;
  logic [2:0]   tap_index;
  logic [19:0]  tap_upper_metric;
  logic [19:0]  tap_lower_metric;
  logic         tap_upper_valid;
  logic         tap_lower_valid;
  logic [8:0]   tap_history;
  logic [23:0]  psk_decision;
  logic [19:0]  even_candidate;
  logic [19:0]  odd_candidate;

  trellis dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .init             (init),
    .psk              (1'b0),
    .gmsk_step        (gmsk_step),
    .gmsk_branch      (gmsk_branch),
    .gmsk_allowed     (gmsk_allowed),
    .gmsk_decision    (gmsk_decision),
    .tap_index        (tap_index),
    .tap_upper_metric (tap_upper_metric),
    .tap_lower_metric (tap_lower_metric),
    .tap_upper_valid  (tap_upper_valid),
    .tap_lower_valid  (tap_lower_valid),
    .tap_history      (tap_history),
    .even_active      (1'b0),
    .even_first       (1'b0),
    .even_last        (1'b0),
    .even_forced      (1'b0),
    .even_valid       (1'b0),
    .even_metric      (20'd0),
    .even_history     (9'd0),
    .e_re             (19'd0),
    .e_im             (19'd0),
    .odd_active       (1'b0),
    .odd_first        (1'b0),
    .odd_last         (1'b0),
    .odd_forced       (1'b0),
    .odd_valid        (1'b0),
    .odd_metric       (20'd0),
    .odd_history      (9'd0),
    .r_re             (20'd0),
    .r_im             (20'd0),
    .psk_decision     (psk_decision),
    .even_pair        (2'd0),
    .even_candidate   (even_candidate),
    .odd_pair         (2'd0),
    .odd_candidate    (odd_candidate)
  );

  // reference trellis, as the GMSK trellis section of the sequence estimator specifies it
  int metric [16];
  bit valid [16];
  int errors;
  int checked_steps;
  int lower_from_invalid_upper;

  function automatic int wrap(int value);
    return ((value % METRIC_MOD) + METRIC_MOD) % METRIC_MOD;
  endfunction

  function automatic bit at_least(int first, int second);
    return wrap(first - second) < METRIC_HALF;
  endfunction

  // G(x) = z - sum over l of sgn(x, l-1) rho_l
  function automatic int branch_value(int x, int z, int rho [4]);
    int value = z;
    for (int l = 0; l < 4; l++) begin
      value -= x[l] ? -rho[l] : rho[l];
    end
    return value;
  endfunction

  function automatic void reference_init();
    for (int n = 0; n < 16; n++) begin
      metric[n] = 0;
      valid[n] = (n == 0);
    end
  endfunction

  function automatic logic [15:0] reference_step(int known, int branch [16]);
    int   new_metric [16];
    bit   new_valid [16];
    logic [15:0] decisions = '0;

    for (int n = 0; n < 16; n++) begin
      int upper = n >> 1;
      int lower = upper + 8;
      int sign = n[0] ? -1 : 1;
      bit allowed = known == FREE || n[0] == known[0];
      int upper_candidate = wrap(metric[upper] + sign * branch[upper]);
      int lower_candidate = wrap(metric[lower] + sign * branch[lower]);
      bit upper_valid = valid[upper] && allowed;
      bit lower_valid = valid[lower] && allowed;
      bit take_upper = (!upper_valid && !lower_valid)
                       || (upper_valid && (!lower_valid || at_least(upper_candidate, lower_candidate)));

      if (!upper_valid && lower_valid) begin
        lower_from_invalid_upper++;
      end
      new_metric[n] = take_upper ? upper_candidate : lower_candidate;
      new_valid[n] = take_upper ? upper_valid : lower_valid;
      decisions[n] = ~take_upper;
    end
    metric = new_metric;
    valid = new_valid;
    return decisions;
  endfunction

  // start a path in state 0
  task automatic start_path();
    @(negedge clk);
    init = 1'b1;
    @(negedge clk);
    init = 1'b0;
    reference_init();
  endtask

  // compare every state's metric and valid flag through the taps
  task automatic check_states(string name, int step);
    for (int t = 0; t < 8; t++) begin
      tap_index = 3'(t);
      #1;
      if (tap_upper_metric !== 20'(metric[t]) || tap_upper_valid !== valid[t]
          || tap_lower_metric !== 20'(metric[t + 8]) || tap_lower_valid !== valid[t + 8]) begin
        if (errors < 10) begin
          $display("ERROR %s step %0d: states %0d and %0d hold %05h/%0b and %05h/%0b, expected %05h/%0b and %05h/%0b",
                   name, step, t, t + 8, tap_upper_metric, tap_upper_valid, tap_lower_metric, tap_lower_valid,
                   20'(metric[t]), valid[t], 20'(metric[t + 8]), valid[t + 8]);
        end
        errors++;
      end
    end
  endtask

  // one step, z and rho drawn within the front end's limits
  task automatic run_step(string name, int step, int known, int rho [4]);
    int z = $urandom_range(16382) - 8191;
    int branch [16];
    logic [15:0] expected;

    for (int x = 0; x < 16; x++) begin
      branch[x] = branch_value(x, z, rho);
      gmsk_branch[19 * x +: 19] = 19'(branch[x]);
    end
    gmsk_allowed = known == FREE ? 16'hFFFF : (known != 0 ? 16'hAAAA : 16'h5555);
    gmsk_step = 1'b1;
    expected = reference_step(known, branch);
    #1;
    if (gmsk_decision !== expected) begin
      if (errors < 10) begin
        $display("ERROR %s step %0d: decision word %04h, expected %04h", name, step, gmsk_decision, expected);
      end
      errors++;
    end
    @(negedge clk);
    gmsk_step = 1'b0;
    check_states(name, step);
    checked_steps++;
  endtask

  // one path from state 0 with the given known bits
  task automatic run_path(string name, int known [STEPS]);
    int rho [4];
    for (int l = 0; l < 4; l++) begin
      rho[l] = $urandom_range(16382) - 8191;
    end
    start_path();
    for (int k = 0; k < STEPS; k++) begin
      run_step(name, k, known[k], rho);
    end
  endtask

  int seed;
  int known [STEPS];
  int group_errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("trellis bench, seed %0d", seed);

    init = 1'b0;
    gmsk_step = 1'b0;
    gmsk_branch = '0;
    gmsk_allowed = '1;
    tap_index = '0;
    errors = 0;
    checked_steps = 0;
    lower_from_invalid_upper = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every four known symbols from the start, then free ones
    group_errors = errors;
    for (int pattern = 0; pattern < 16; pattern++) begin
      for (int k = 0; k < STEPS; k++) begin
        known[k] = k < 4 ? int'(pattern[k]) : FREE;
      end
      run_path($sformatf("start pattern %0d", pattern), known);
    end
    $display("known start symbols: 16 paths, %0d errors", errors - group_errors);

    // known symbols within the path, as an access burst's extended tail has them
    group_errors = errors;
    for (int first = 1; first < 8; first++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        for (int k = 0; k < STEPS; k++) begin
          known[k] = (k >= first && k < first + 4) ? int'(pattern[k - first]) : FREE;
        end
        run_path($sformatf("pattern %0d from step %0d", pattern, first), known);
      end
    end
    $display("known symbols from steps 1 to 7: 112 paths, %0d errors", errors - group_errors);

    // known symbols at random places, with known zeros at both ends
    group_errors = errors;
    for (int path = 0; path < RANDOM_SEQUENCES; path++) begin
      int head = $urandom_range(8);
      int tail = $urandom_range(4);
      for (int k = 0; k < STEPS; k++) begin
        if (k < head) begin
          known[k] = $urandom_range(1);
        end else if (k >= STEPS - tail) begin
          known[k] = 0;
        end else begin
          known[k] = $urandom_range(99) < 25 ? int'($urandom_range(1)) : FREE;
        end
      end
      run_path($sformatf("random path %0d", path), known);
    end
    $display("random known symbols: %0d paths, %0d errors", RANDOM_SEQUENCES, errors - group_errors);

    // the paths must reach the case of a valid lower and an invalid upper predecessor
    if (lower_from_invalid_upper == 0) begin
      $display("ERROR no step had a valid lower and an invalid upper predecessor");
      errors++;
    end
    $display("%0d steps checked, %0d compares of a valid lower with an invalid upper predecessor",
             checked_steps, lower_from_invalid_upper);
    if (errors == 0) begin
      $display("PASS trellis bench");
    end else begin
      $display("FAIL trellis bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
