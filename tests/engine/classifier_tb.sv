// Classifier unit testbench

`timescale 1ns / 1ps

module classifier_tb;

  localparam int RANDOM_CHECKS = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // design under test
  logic              start;
  logic [22:0]       energy_sum;
  logic [24:0]       noise_sum;
  logic [4:0]        hypothesis;
  logic [3:0]        index;
  logic signed [5:0] window_start;
  logic [7:0]        threshold;
  logic              mode;
  logic              done;
  logic [2:0]        burst_class;
  logic [2:0]        training_sequence;
  logic [7:0]        quality;
  logic [7:0]        noise_level;
  logic signed [7:0] timing;
  logic [7:0]        steps;
  logic [3:0]        shift;

  classifier dut (.*);

  // Lg(v) = 8e + f, as the classification section of the front end specifies it
  function automatic int lg(longint value);
    int e;
    int f;
    if (value == 0) begin
      return 0;
    end
    e = 0;
    while ((value >> (e + 1)) != 0) begin
      e++;
    end
    f = e >= 3 ? int'((value >> (e - 3)) & 7) : int'((value << (3 - e)) & 7);
    return 8 * e + f;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  int errors;
  int passed;
  int failed;

  task automatic compare(string what, int got, int expected);
    if (got != expected) begin
      if (errors < 10) begin
        $display("ERROR S %06h N %07h h %0d threshold %0d: %s %0d, expected %0d",
                 energy_sum, noise_sum, hypothesis, threshold, what, got, expected);
      end
      errors++;
    end
  endtask

  // classify one burst and compare every result
  task automatic classify(longint energy, longint noise);
    int expected_quality;
    int expected_class;
    int expected_sequence;
    int expected_steps;
    int energy_exponent;
    int waited;
    int errors_before = errors;

    @(negedge clk);
    energy_sum = 23'(energy);
    noise_sum = 25'(noise);
    hypothesis = 5'($urandom_range(17));
    index = 4'($urandom);
    window_start = 6'($urandom);
    threshold = 8'($urandom_range(255));
    mode = 1'($urandom);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    waited = 1;
    while (!done && waited < 4) begin
      @(negedge clk);
      waited++;
    end
    if (!done || waited != 2) begin
      $display("ERROR S %06h N %07h: done %0d cycles after start, expected 2", energy, noise, waited);
      errors++;
    end

    expected_quality = clamp(lg(energy) - lg(noise) + 100, 0, 255);
    if (expected_quality < int'(threshold)) begin
      expected_class = 0;
      expected_sequence = 0;
    end else if (hypothesis < 8) begin
      expected_class = 1;
      expected_sequence = int'(hypothesis);
    end else if (hypothesis < 16) begin
      expected_class = 2;
      expected_sequence = int'(hypothesis) - 8;
    end else begin
      expected_class = hypothesis == 16 ? 3 : 4;
      expected_sequence = 0;
    end
    expected_steps = (expected_class == 1 || expected_class == 2) ? (mode ? 172 : 148)
                   : (expected_class == 3 ? 88 : 0);
    energy_exponent = lg(energy) / 8;

    compare("quality", int'(quality), expected_quality);
    compare("noise level", int'(noise_level), clamp(lg(noise) - 44, 0, 255));
    compare("class", int'(burst_class), expected_class);
    compare("training sequence", int'(training_sequence), expected_sequence);
    compare("timing", int'(timing), int'(window_start) + int'(index));
    compare("steps", int'(steps), expected_steps);
    compare("table shift", int'(shift), energy == 0 ? 0 : (energy_exponent > 10 ? energy_exponent - 10 : 0));
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // a value whose leading one is at the given bit, random below it
  function automatic longint leading_one(int bit_position);
    longint below = (longint'($urandom) << 32 | longint'($urandom)) & ((longint'(1) << bit_position) - 1);
    return (longint'(1) << bit_position) | below;
  endfunction

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("classifier bench, seed %0d", seed);

    start = 1'b0;
    energy_sum = '0;
    noise_sum = '0;
    hypothesis = '0;
    index = '0;
    window_start = '0;
    threshold = '0;
    mode = 1'b0;
    errors = 0;
    passed = 0;
    failed = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // every leading-one position of both sums, with zero sums too
    for (int noise_bit = -1; noise_bit < 25; noise_bit++) begin
      for (int energy_bit = -1; energy_bit < 23; energy_bit++) begin
        classify(energy_bit < 0 ? 0 : leading_one(energy_bit), noise_bit < 0 ? 0 : leading_one(noise_bit));
      end
    end
    $display("leading-one sweep: %0d bursts, %0d failed", passed + failed, failed);

    // the largest sums and the smallest of each position
    for (int position = 0; position < 25; position++) begin
      classify(position < 23 ? (longint'(1) << position) : 0, longint'(1) << position);
      classify(position < 23 ? (longint'(2) << position) - 1 : 23'h7FFFFF, (longint'(2) << position) - 1);
    end
    $display("edge values: %0d bursts, %0d failed", passed + failed, failed);

    // random sums
    for (int k = 0; k < RANDOM_CHECKS; k++) begin
      classify(leading_one($urandom_range(22)), leading_one($urandom_range(24)));
    end
    $display("random sums: %0d bursts, %0d failed", passed + failed, failed);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
