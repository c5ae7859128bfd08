// 8PSK branch value unit testbench

module branch_psk_tb;

  localparam int READS = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // design under test
  logic                setup;
  logic [3:0]          setup_index;
  logic [63:0]         rho_re;
  logic [63:0]         rho_im;
  logic [71:0]         cross_re;
  logic [71:0]         cross_im;
  logic                gmsk;
  logic                gmsk_sample;
  logic [33:0]         pair_next;
  logic [75:0]         partial_next;
  logic [33:0]         pair_held;
  logic [75:0]         partial_held;
  logic                drain_half_write;
  logic [1:0]          drain_half_index;
  logic [31:0]         drain_half_data;
  logic                drain_word_write;
  logic [63:0]         drain_word_data;
  logic [127:0]        drain_halves;
  logic [63:0]         drain_word;
  logic [15:0]         sample_re;
  logic [15:0]         sample_im;
  logic [127:0]        outputs_re;
  logic [127:0]        outputs_im;
  logic                active;
  logic [2:0]          index;
  logic                first;
  logic                last;
  logic [3:0]          reach;
  logic [19:0]         metric;
  logic                valid;
  logic [8:0]          history;

  logic                even_active;
  logic                even_first;
  logic                even_last;
  logic                even_valid;
  logic [19:0]         even_metric;
  logic [8:0]          even_history;
  logic [18:0]         e_re;
  logic [18:0]         e_im;
  logic                odd_active;
  logic                odd_first;
  logic                odd_last;
  logic                odd_valid;
  logic [2:0]          odd_index;
  logic [19:0]         odd_metric;
  logic [8:0]          odd_history;
  logic [19:0]         r_re;
  logic [19:0]         r_im;

  branch_psk dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .setup        (setup),
    .setup_index  (setup_index),
    .rho_re       (rho_re),
    .rho_im       (rho_im),
    .cross_re     (cross_re),
    .cross_im     (cross_im),
    .gmsk         (gmsk),
    .gmsk_sample  (gmsk_sample),
    .pair_next    (pair_next),
    .partial_next (partial_next),
    .pair_held    (pair_held),
    .partial_held (partial_held),
    .drain_half_write (drain_half_write),
    .drain_half_index (drain_half_index),
    .drain_half_data  (drain_half_data),
    .drain_word_write (drain_word_write),
    .drain_word_data  (drain_word_data),
    .drain_halves     (drain_halves),
    .drain_word       (drain_word),
    .sample_re    (sample_re),
    .sample_im    (sample_im),
    .outputs_re   (outputs_re),
    .outputs_im   (outputs_im),
    .active       (active),
    .index        (index),
    .first        (first),
    .last         (last),
    .reach        (reach),
    .metric       (metric),
    .valid        (valid),
    .history      (history),
    .even_active  (even_active),
    .even_first   (even_first),
    .even_last    (even_last),
    .even_valid   (even_valid),
    .even_metric  (even_metric),
    .even_history (even_history),
    .e_re         (e_re),
    .e_im         (e_im),
    .odd_active   (odd_active),
    .odd_first    (odd_first),
    .odd_last     (odd_last),
    .odd_valid    (odd_valid),
    .odd_index    (odd_index),
    .odd_metric   (odd_metric),
    .odd_history  (odd_history),
    .r_re         (r_re),
    .r_im         (r_im)
  );

  // reference, as the 8PSK trellis section of the sequence estimator specifies it
  localparam int PAIR_FIRST [6] = '{1, 2, 3, 1, 2, 1};
  localparam int PAIR_SECOND [6] = '{2, 3, 4, 3, 4, 4};

  int rho_value [4][2];
  int rho_turned [4][2];
  int cross_value [6][2];
  int cross_turned [6][2];

  function automatic int wrap(int value, int bits);
    int modulus = 1 << bits;
    value = ((value % modulus) + modulus) % modulus;
    return value >= modulus / 2 ? value - modulus : value;
  endfunction

  // r(a + jb), 0.7071 as 181/256 rounded half up
  function automatic void turn_eighth(int a, int b, output int real_part, output int imag_part);
    real_part = (181 * (a - b) + 128) >>> 8;
    imag_part = (181 * (a + b) + 128) >>> 8;
  endfunction

  // P(v, d) = Re(exp(-j pi d / 4) v), picked from v and r(v)
  function automatic int turned_part(int value [2], int turned [2], int d);
    case (d & 7)
      0: return value[0];
      1: return turned[1];
      2: return value[1];
      3: return -turned[0];
      4: return -value[0];
      5: return -turned[1];
      6: return -value[1];
      default: return turned[0];
    endcase
  endfunction

  function automatic int lane(logic [127:0] lanes, int number);
    return int'(signed'(lanes[16 * number +: 16]));
  endfunction

  // setup step: R_0l at steps 0 to 3, cross term C_i at step 4 + i
  function automatic void reference_setup(int step);
    if (step < 4) begin
      rho_value[step][0] = int'(signed'(rho_re[16 * step +: 16]));
      rho_value[step][1] = int'(signed'(rho_im[16 * step +: 16]));
      turn_eighth(rho_value[step][0], rho_value[step][1], rho_turned[step][0], rho_turned[step][1]);
    end else begin
      cross_value[step - 4][0] = int'(signed'(cross_re[12 * (step - 4) +: 12]));
      cross_value[step - 4][1] = int'(signed'(cross_im[12 * (step - 4) +: 12]));
      turn_eighth(cross_value[step - 4][0], cross_value[step - 4][1],
                  cross_turned[step - 4][0], cross_turned[step - 4][1]);
    end
  endfunction

  // e_p and PM(p) + A_p of the predecessor on the ports
  function automatic void reference_read(output int e [2], output int survivor_metric);
    int u [5];
    int total;

    u[1] = int'(index);
    u[2] = int'(history[2:0]);
    u[3] = int'(history[5:3]);
    u[4] = int'(history[8:6]);

    // e = w_0 - sum over l of T_l(u_l)
    e[0] = int'(signed'(sample_re));
    e[1] = int'(signed'(sample_im));
    for (int l = 1; l <= 4; l++) begin
      int term [2];
      if (!reach[l - 1]) begin
        continue;
      end
      if (u[l][0]) begin
        term = rho_turned[l - 1];
      end else begin
        term = rho_value[l - 1];
      end
      for (int quarter = 0; quarter < (u[l] >> 1); quarter++) begin
        int previous_real = term[0];
        term[0] = -term[1];
        term[1] = previous_real;
      end
      e[0] -= term[0];
      e[1] -= term[1];
    end
    e[0] = wrap(e[0], 19);
    e[1] = wrap(e[1], 19);

    // A = sum of P(w_l, u_l) - sum of P(R_lm, u_l - u_m)
    total = int'(metric);
    for (int l = 1; l <= 4; l++) begin
      int w [2];
      int t [2];
      if (!reach[l - 1]) begin
        continue;
      end
      w[0] = lane(outputs_re, l - 1);
      w[1] = lane(outputs_im, l - 1);
      t[0] = lane(outputs_re, l + 3);
      t[1] = lane(outputs_im, l + 3);
      total += turned_part(w, t, u[l]);
    end
    for (int i = 0; i < 6; i++) begin
      if (!reach[PAIR_SECOND[i] - 1]) begin
        continue;
      end
      total -= turned_part(cross_value[i], cross_turned[i], u[PAIR_FIRST[i]] - u[PAIR_SECOND[i]]);
    end
    survivor_metric = ((total % (1 << 20)) + (1 << 20)) % (1 << 20);
  endfunction

  int errors;
  int reads_checked;

  task automatic report(string what, logic [19:0] got, logic [19:0] expected, string round_name, int read);
    if (errors < 10) begin
      $display("ERROR %s read %0d: %s %05h, expected %05h", round_name, read, what, got, expected);
    end
    errors++;
  endtask

  // setup steps in the given order, inputs held as the estimator holds them
  task automatic run_setup(int order [$]);
    foreach (order[i]) begin
      @(negedge clk);
      setup = 1'b1;
      setup_index = 4'(order[i]);
      reference_setup(order[i]);
    end
    @(negedge clk);
    setup = 1'b0;
    setup_index = '0;
  endtask

  // random predecessor reads, each checked on the even and then the odd outputs
  task automatic run_reads(string round_name);
    bit   was_active [2] = '{1'b0, 1'b0};
    int   expected_e [2][2];
    int   expected_metric [2];
    logic [2:0] expected_flags [2];
    logic [2:0] expected_index [2];
    logic [8:0] expected_history [2];
    int   errors_before = errors;

    for (int read = 0; read < READS + 2; read++) begin
      int e [2];
      int survivor_metric;

      @(negedge clk);

      // even outputs of the last read, odd outputs of the one before
      if (even_active !== was_active[0]) report("even_active", even_active, was_active[0], round_name, read);
      if (odd_active !== was_active[1]) report("odd_active", odd_active, was_active[1], round_name, read);
      if (was_active[0]) begin
        if (even_metric !== 20'(expected_metric[0])) report("even_metric", even_metric, 20'(expected_metric[0]), round_name, read);
        if (e_re !== 19'(expected_e[0][0])) report("e_re", e_re, 19'(expected_e[0][0]), round_name, read);
        if (e_im !== 19'(expected_e[0][1])) report("e_im", e_im, 19'(expected_e[0][1]), round_name, read);
        if ({even_first, even_last, even_valid} !== expected_flags[0])
          report("even flags", {even_first, even_last, even_valid}, expected_flags[0], round_name, read);
        if (even_history !== {expected_history[0][5:0], expected_index[0]})
          report("even_history", even_history, {expected_history[0][5:0], expected_index[0]}, round_name, read);
      end
      if (was_active[1]) begin
        int turned [2];
        turn_eighth(expected_e[1][0], expected_e[1][1], turned[0], turned[1]);
        if (odd_metric !== 20'(expected_metric[1])) report("odd_metric", odd_metric, 20'(expected_metric[1]), round_name, read);
        if (r_re !== 20'(turned[0])) report("r_re", r_re, 20'(turned[0]), round_name, read);
        if (r_im !== 20'(turned[1])) report("r_im", r_im, 20'(turned[1]), round_name, read);
        if ({odd_first, odd_last, odd_valid} !== expected_flags[1])
          report("odd flags", {odd_first, odd_last, odd_valid}, expected_flags[1], round_name, read);
        if (odd_index !== expected_index[1]) report("odd_index", odd_index, expected_index[1], round_name, read);
        if (odd_history !== {expected_history[1][5:0], expected_index[1]})
          report("odd_history", odd_history, {expected_history[1][5:0], expected_index[1]}, round_name, read);
      end
      if (was_active[0]) begin
        reads_checked++;
      end

      // move the even expectation on to the odd outputs
      was_active[1] = was_active[0];
      expected_e[1] = expected_e[0];
      expected_metric[1] = expected_metric[0];
      expected_flags[1] = expected_flags[0];
      expected_index[1] = expected_index[0];
      expected_history[1] = expected_history[0];

      // next read, with every input drawn anywhere in its port width
      active = read < READS && $urandom_range(99) < 80;
      index = 3'($urandom);
      first = 1'($urandom);
      last = 1'($urandom);
      valid = 1'($urandom);
      reach = 4'($urandom);
      metric = 20'($urandom);
      history = 9'($urandom);
      sample_re = 16'($urandom);
      sample_im = 16'($urandom);
      for (int l = 0; l < 4; l++) begin
        int turned [2];
        int w_re = $urandom_range(16382) - 8191;
        int w_im = $urandom_range(16382) - 8191;
        turn_eighth(w_re, w_im, turned[0], turned[1]);
        outputs_re[16 * l +: 16] = 16'(w_re);
        outputs_im[16 * l +: 16] = 16'(w_im);
        outputs_re[16 * (l + 4) +: 16] = 16'(turned[0]);
        outputs_im[16 * (l + 4) +: 16] = 16'(turned[1]);
      end
      #1;
      if (active) begin
        reference_read(e, survivor_metric);
        expected_e[0] = e;
        expected_metric[0] = survivor_metric;
        expected_flags[0] = {first, last, valid};
        expected_index[0] = index;
        expected_history[0] = history;
      end
      was_active[0] = active;
    end
    $display("%s: %0d reads, %0d errors", round_name, READS, errors - errors_before);
  endtask

  // new tables for a setup, within the front end's limits
  task automatic draw_tables(bit rho_only);
    for (int l = 0; l < 4; l++) begin
      rho_re[16 * l +: 16] = 16'($urandom_range(16382) - 8191);
      rho_im[16 * l +: 16] = 16'($urandom_range(16382) - 8191);
    end
    if (!rho_only) begin
      for (int i = 0; i < 6; i++) begin
        cross_re[12 * i +: 12] = 12'($urandom_range(2046) - 1023);
        cross_im[12 * i +: 12] = 12'($urandom_range(2046) - 1023);
      end
    end
  endtask

  // a GMSK burst: the pair is loaded at setup and the partial sums at each sample
  // Both must hold between their loads, and no 8PSK output may move.
  task automatic run_gmsk(int samples);
    logic [33:0] expected_pair;
    logic [75:0] expected_partial;
    int errors_before = errors;

    gmsk = 1'b1;
    expected_pair = {17'($urandom), 17'($urandom)};
    for (int step = 0; step < 4; step++) begin
      @(negedge clk);
      setup = 1'b1;
      setup_index = 4'(step);
      pair_next = expected_pair;
    end
    @(negedge clk);
    setup = 1'b0;
    setup_index = '0;
    pair_next = '1;
    expected_partial = partial_held;
    for (int sample = 0; sample < samples; sample++) begin
      gmsk_sample = $urandom_range(99) < 60;
      partial_next = {19'($urandom), 19'($urandom), 19'($urandom), 19'($urandom)};
      @(negedge clk);
      if (gmsk_sample) begin
        expected_partial = partial_next;
      end
      if (pair_held !== expected_pair) begin
        report("pair", 20'(pair_held), 20'(expected_pair), "GMSK burst", sample);
      end
      if (partial_held !== expected_partial) begin
        report("partial sums", 20'(partial_held ^ expected_partial), 20'd0, "GMSK burst", sample);
      end
      if (even_active || odd_active) begin
        report("8PSK stage active", 20'({even_active, odd_active}), 20'd0, "GMSK burst", sample);
      end
    end
    gmsk_sample = 1'b0;
    gmsk = 1'b0;
    $display("GMSK burst: %0d samples, %0d errors", samples, errors - errors_before);
  endtask

  // an output phase: halves and output words written at random, each held until the next write
  task automatic run_drain(int cycles);
    logic [127:0] expected_halves;
    logic [63:0]  expected_word;
    int errors_before = errors;

    @(negedge clk);
    for (int h = 0; h < 4; h++) begin
      drain_half_write = 1'b1;
      drain_half_index = 2'(h);
      drain_half_data = $urandom;
      expected_halves[32 * h +: 32] = drain_half_data;
      @(negedge clk);
    end
    drain_half_write = 1'b0;
    drain_word_write = 1'b1;
    drain_word_data = {$urandom, $urandom};
    expected_word = drain_word_data;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (drain_halves !== expected_halves) begin
        report("drain halves", 20'(drain_halves ^ expected_halves), 20'd0, "output phase", cycle);
      end
      if (drain_word !== expected_word) begin
        report("drain word", 20'(drain_word ^ expected_word), 20'd0, "output phase", cycle);
      end
      if (even_active || odd_active) begin
        report("8PSK stage active", 20'({even_active, odd_active}), 20'd0, "output phase", cycle);
      end
      drain_half_write = $urandom_range(99) < 50;
      drain_half_index = 2'($urandom);
      drain_half_data = $urandom;
      drain_word_write = $urandom_range(99) < 40;
      drain_word_data = {$urandom, $urandom};
      if (drain_half_write) begin
        expected_halves[32 * drain_half_index +: 32] = drain_half_data;
      end
      if (drain_word_write) begin
        expected_word = drain_word_data;
      end
    end
    @(negedge clk);
    drain_half_write = 1'b0;
    drain_word_write = 1'b0;
    $display("output phase: %0d cycles, %0d errors", cycles, errors - errors_before);
  endtask

  int seed;
  int order [$];

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("branch_psk bench, seed %0d", seed);

    setup = 1'b0;
    setup_index = '0;
    rho_re = '0;
    rho_im = '0;
    cross_re = '0;
    cross_im = '0;
    active = 1'b0;
    gmsk = 1'b0;
    gmsk_sample = 1'b0;
    pair_next = '0;
    partial_next = '0;
    drain_half_write = 1'b0;
    drain_half_index = '0;
    drain_half_data = '0;
    drain_word_write = 1'b0;
    drain_word_data = '0;
    errors = 0;
    reads_checked = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // an 8PSK burst's setup, steps 0 to 9
    draw_tables(1'b0);
    order = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    run_setup(order);
    run_reads("setup of steps 0 to 9");

    // the output drain reuses the tables, which the next 8PSK setup loads anew
    run_drain(400);
    draw_tables(1'b0);
    order = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    run_setup(order);
    run_reads("setup of steps 0 to 9 after an output phase");

    // a GMSK burst holds its pair and partial sums in the 8PSK registers
    run_gmsk(400);

    // a setup of R_0l alone keeps the cross terms
    draw_tables(1'b1);
    order = {0, 1, 2, 3};
    run_setup(order);
    run_reads("setup of steps 0 to 3");

    // each step loads its own entry, in any order
    draw_tables(1'b0);
    order = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
    order.shuffle();
    run_setup(order);
    run_reads("setup of steps 0 to 9 in random order");

    draw_tables(1'b0);
    order = {9, 8, 7, 6, 5, 4, 3, 2, 1, 0};
    run_setup(order);
    run_reads("setup of steps 9 down to 0");

    $display("%0d reads checked", reads_checked);
    if (errors == 0) begin
      $display("PASS branch_psk bench");
    end else begin
      $display("FAIL branch_psk bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
