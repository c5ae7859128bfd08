// Sequence estimator unit testbench

module seq_est_tb;

  localparam int PARAM_LINES = 10;
  localparam int Z_LANES = 9;
  localparam int Z_LINES = 176 * Z_LANES;
  localparam int EXPECT_LINES = 64;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // design under test
  logic        start;
  logic [2:0]  st_class;
  logic        st_mode;
  logic [7:0]  st_steps;
  logic [63:0] st_header;
  logic [63:0] st_rho_re;
  logic [63:0] st_rho_im;
  logic [71:0]  st_cross_re;
  logic [71:0]  st_cross_im;
  logic         z_valid;
  logic         z_ready;
  logic [143:0] z_re;
  logic [143:0] z_im;
  logic        z_restart;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;
  logic        done;

  seq_est dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .start       (start),
    .st_class    (st_class),
    .st_mode     (st_mode),
    .st_steps    (st_steps),
    .st_header   (st_header),
    .st_rho_re   (st_rho_re),
    .st_rho_im   (st_rho_im),
    .st_cross_re (st_cross_re),
    .st_cross_im (st_cross_im),
    .z_valid     (z_valid),
    .z_ready     (z_ready),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_restart   (z_restart),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .done        (done)
  );

  // case files written by model/seq_est_cases.py
  logic [31:0] size_mem [1];
  logic [63:0] param_mem [PARAM_LINES * MAX_CASES];
  logic [31:0] z_mem [Z_LINES * MAX_CASES];
  logic [63:0] expect_mem [EXPECT_LINES * MAX_CASES];

  string cases_dir;
  int    seed;
  int    cases;
  int    current;
  int    gap_percent;
  int    stall_percent;

  // stream z as the front end does, again from k = 0 on z_restart
  int     z_index;
  int     z_steps;
  int     z_passes;
  logic   streaming;

  always_ff @(posedge clk) begin
    logic [31:0] value;
    logic        offer;
    int          line;
    int          next_index;

    next_index = z_index;
    if (z_valid && z_ready) begin
      next_index = z_index + 1;
    end
    if (z_restart) begin
      next_index = 0;
      z_passes <= z_passes + 1;
    end
    offer = streaming && next_index < z_steps && ($urandom_range(99) >= gap_percent);
    if (z_valid && !z_ready) begin
      offer = 1'b1;
    end
    if (!streaming) begin
      next_index = 0;
      z_passes <= 0;
    end
    z_index <= next_index;
    z_valid <= offer;
    for (int l = 0; l < Z_LANES; l++) begin
      line = Z_LINES * current + Z_LANES * next_index + l;
      value = line < Z_LINES * MAX_CASES ? z_mem[line] : 32'd0;
      z_re[16 * l +: 16] <= value[15:0];
      z_im[16 * l +: 16] <= value[31:16];
    end
  end

  // take output words with random stalls, and check that they hold
  int          taken;
  logic [63:0] held_data;
  logic        held_valid;
  logic [63:0] got [EXPECT_LINES];
  int          protocol_errors;

  always_ff @(posedge clk) begin
    out_ready <= ($urandom_range(99) >= stall_percent);
    held_valid <= out_valid & ~out_ready;
    held_data <= out_data;
    if (!streaming) begin
      taken <= 0;
      protocol_errors <= 0;
    end else begin
      if (held_valid && (!out_valid || out_data != held_data)) begin
        $display("ERROR case %0d: output word changed before it was taken", current);
        protocol_errors <= protocol_errors + 1;
      end
      if (out_valid && out_ready) begin
        if (taken < EXPECT_LINES) begin
          got[taken] <= out_data;
        end
        taken <= taken + 1;
      end
      if (done && !(out_valid && out_ready && out_last)) begin
        $display("ERROR case %0d: done without the last word taken", current);
        protocol_errors <= protocol_errors + 1;
      end
      if (z_valid && !z_ready && z_restart) begin
        $display("ERROR case %0d: z_restart while a value is offered", current);
        protocol_errors <= protocol_errors + 1;
      end
    end
  end

  // phase marks seen at the ports: restart, first z of the second pass, first word
  int cycle_count;
  int restart_cycle;
  int second_pass_cycle;
  int first_word_cycle;

  always_ff @(posedge clk) begin
    if (!streaming) begin
      cycle_count <= 0;
      restart_cycle <= 0;
      second_pass_cycle <= 0;
      first_word_cycle <= 0;
    end else begin
      cycle_count <= cycle_count + 1;
      if (z_restart) begin
        restart_cycle <= cycle_count;
      end
      if (z_valid && z_ready && z_passes == 1 && second_pass_cycle == 0) begin
        second_pass_cycle <= cycle_count;
      end
      if (out_valid && first_word_cycle == 0) begin
        first_word_cycle <= cycle_count;
      end
    end
  end

  // run one case and compare with the model's words
  task automatic run_case(input int index, output bit ok, output int cycles);
    logic [63:0] expected_count;
    int          errors;
    int          waited;

    current = index;
    st_class = param_mem[PARAM_LINES * index][2:0];
    st_mode = param_mem[PARAM_LINES * index + 1][0];
    st_steps = param_mem[PARAM_LINES * index + 2][7:0];
    st_header = param_mem[PARAM_LINES * index + 3];
    st_rho_re = param_mem[PARAM_LINES * index + 4];
    st_rho_im = param_mem[PARAM_LINES * index + 5];
    st_cross_re = {param_mem[PARAM_LINES * index + 7][7:0], param_mem[PARAM_LINES * index + 6]};
    st_cross_im = {param_mem[PARAM_LINES * index + 9][7:0], param_mem[PARAM_LINES * index + 8]};
    expected_count = expect_mem[EXPECT_LINES * index];
    z_steps = int'(st_steps);

    @(posedge clk);
    start <= 1'b1;
    streaming <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    cycles = 1;
    waited = 0;
    while (!done && waited < TIMEOUT) begin
      @(posedge clk);
      cycles++;
      waited++;
    end
    @(posedge clk);
    errors = protocol_errors;
    if (waited >= TIMEOUT) begin
      $display("ERROR case %0d: no done within %0d cycles", index, TIMEOUT);
      errors++;
    end
    if (taken != int'(expected_count)) begin
      $display("ERROR case %0d: %0d words taken, %0d expected", index, taken, expected_count);
      errors++;
    end
    for (int w = 0; w < taken && w < int'(expected_count); w++) begin
      if (got[w] !== expect_mem[EXPECT_LINES * index + 1 + w]) begin
        if (errors < 8) begin
          $display("ERROR case %0d word %0d: got %016h, expected %016h",
                   index, w, got[w], expect_mem[EXPECT_LINES * index + 1 + w]);
        end
        errors++;
      end
    end
    if (st_steps != 0 && (st_class == 3'd1 || st_class == 3'd2 || st_class == 3'd3) && z_passes != 1) begin
      $display("ERROR case %0d: %0d z restarts, 1 expected", index, z_passes);
      errors++;
    end
    streaming <= 1'b0;
    ok = (errors == 0);
  endtask

  int passed;
  int failed;

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/seq_est";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({cases_dir, "/size.hex"}, size_mem);
    $readmemh({cases_dir, "/params.hex"}, param_mem);
    $readmemh({cases_dir, "/z.hex"}, z_mem);
    $readmemh({cases_dir, "/expect.hex"}, expect_mem);
    cases = int'(size_mem[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("ERROR: %0d cases in %s", cases, cases_dir);
      $fatal(1);
    end
    $display("running %0d cases from %s, seed %0d", cases, cases_dir, seed);

    start = 1'b0;
    streaming = 1'b0;
    current = 0;
    gap_percent = 0;
    stall_percent = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    passed = 0;
    failed = 0;
    for (int round = 0; round < 2; round++) begin
      // first round at full rate, second with gaps in z and stalls at the output
      gap_percent = round == 0 ? 0 : 30;
      stall_percent = round == 0 ? 0 : 40;
      for (int index = 0; index < cases; index++) begin
        bit ok;
        int cycles;
        run_case(index, ok, cycles);
        if (restart_cycle != 0) begin
          $display("case %2d class %0d mode %s steps %3d: %2d words, %4d cycles (forward %4d, traceback %3d, soft %4d, output %3d), %s%s",
                   index, st_class, st_mode ? "H" : "N", st_steps, taken, cycles,
                   restart_cycle, second_pass_cycle - restart_cycle,
                   first_word_cycle - second_pass_cycle, cycles - first_word_cycle,
                   ok ? "pass" : "FAIL", round == 0 ? "" : " (gaps and stalls)");
        end else begin
          $display("case %2d class %0d mode %s steps %3d: %2d words, %4d cycles, %s%s",
                   index, st_class, st_mode ? "H" : "N", st_steps, taken, cycles,
                   ok ? "pass" : "FAIL", round == 0 ? "" : " (gaps and stalls)");
        end
        if (ok) begin
          passed++;
        end else begin
          failed++;
        end
        repeat (3) @(posedge clk);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS seq_est bench");
    end else begin
      $display("FAIL seq_est bench");
    end
    $finish;
  end

endmodule
