// Engine front-end testbench

`timescale 1ns / 1ps

module engine_front_tb;

  localparam int RECORD_LINES = 1536;
  localparam int MAX_BURSTS = 64;
  localparam int STREAM_BASE = 80;
  localparam int SAMPLE_BASE0 = 256;
  localparam int SAMPLE_BASE1 = 448;
  localparam int TAP_OUTPUT_BASE = 640;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic        job_start = 1'b0;
  logic [2:0]  job_carrier = '0;
  logic        job_parity = 1'b0;
  logic        job_mode = 1'b0;
  logic [2:0]  job_slot = '0;
  logic [15:0] job_frame = '0;
  logic [17:0] job_context = '0;

  logic        rd_req;
  logic        rd_parity;
  logic [8:0]  rd_addr;
  logic        rd_gnt;
  logic        rd_valid = 1'b0;
  logic [63:0] rd_data0 = '0;
  logic [63:0] rd_data1 = '0;

  logic             start;
  logic [2:0]       st_class;
  logic             st_mode;
  logic [7:0]       st_steps;
  logic [63:0]      st_header;
  logic [3:0][15:0] st_rho_re;
  logic [3:0][15:0] st_rho_im;
  logic [5:0][11:0] st_cross_re;
  logic [5:0][11:0] st_cross_im;
  logic             z_valid;
  logic             z_ready = 1'b0;
  logic [8:0][15:0] z_re;
  logic [8:0][15:0] z_im;
  logic             z_restart = 1'b0;

  logic [63:0] cases [MAX_BURSTS * RECORD_LINES];
  logic [63:0] size [1];
  logic [63:0] record [RECORD_LINES];
  logic [19:0] samples [2][192];

  int          grant_mode;
  int          cycle = 0;
  logic [1:0]  granted = '0;
  logic [8:0]  granted_addr [2];
  int          errors = 0;

  engine_front dut (.*);

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Grant reads every second cycle, or at random
  assign rd_gnt = rd_req && (grant_mode == 0 ? cycle % 2 == 0 : ($urandom % 2) == 0);

  always @(posedge clk) begin
    granted <= {granted[0], rd_gnt};
    granted_addr[0] <= rd_addr;
    granted_addr[1] <= granted_addr[0];
    rd_valid <= granted[0];
    if (granted[0]) begin
      for (int a = 0; a < 2; a++) begin
        logic [63:0] word;
        int          base;
        base = 3 * int'(granted_addr[0][5:0]);
        word = '0;
        for (int l = 0; l < 3; l++) begin
          if (base + l < 192) begin
            word[20 * l +: 20] = samples[a][base + l];
          end
        end
        if (a == 0) begin
          rd_data0 <= word;
        end else begin
          rd_data1 <= word;
        end
      end
      if (granted_addr[0][8:6] != job_carrier || rd_parity != job_parity) begin
        $display("ERROR read of carrier %0d parity %0d", granted_addr[0][8:6], rd_parity);
        errors++;
      end
    end else begin
      rd_data0 <= {$urandom, $urandom};
      rd_data1 <= {$urandom, $urandom};
    end
  end

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: %h, expected %h", name, seen, expected);
      errors++;
    end
  endtask

  // Compare the tables with the record
  task automatic check_tables(input string when);
    for (int l = 0; l < 4; l++) begin
      check($sformatf("rho_re %0d %s", l + 1, when), 64'(st_rho_re[l]), 64'(record[4 + l][15:0]));
      check($sformatf("rho_im %0d %s", l + 1, when), 64'(st_rho_im[l]), 64'(record[8 + l][15:0]));
    end
    for (int i = 0; i < 6; i++) begin
      check($sformatf("cross %0d %s", i, when),
            {32'd0, 16'(signed'(st_cross_re[i])), 16'(signed'(st_cross_im[i]))},
            {32'd0, record[13 + i / 2][32 * (i % 2) +: 32]});
    end
  endtask

  // Take z values with a random ready; a value counts at the edge after ready is set
  task automatic take_stream(input int steps, input int pass);
    int   k;
    logic ready;
    k = 0;
    while (k < steps) begin
      @(negedge clk);
      ready = ($urandom % 4) != 0;
      z_ready <= ready;
      if (z_valid && ready) begin
        check($sformatf("pass %0d z %0d", pass, k), {32'd0, z_re[0], z_im[0]},
              {32'd0, record[STREAM_BASE + k][31:0]});
        for (int l = 1; l < 9; l++) begin
          check($sformatf("pass %0d lane %0d of step %0d", pass, l, k), {32'd0, z_re[l], z_im[l]},
                {32'd0, record[TAP_OUTPUT_BASE + 4 * k + (l - 1) / 2][32 * ((l - 1) % 2) +: 32]});
        end
        k++;
      end
    end
    @(negedge clk);
    z_ready <= 1'b0;
  endtask

  initial begin
    string folder;
    int    bursts;
    int    passed;
    int    failed;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/engine";
    end
    if (!$value$plusargs("grant=%d", grant_mode)) begin
      grant_mode = 0;
    end
    $readmemh({folder, "/size.hex"}, size);
    $readmemh({folder, "/bursts.hex"}, cases);
    bursts = int'(size[0]);
    if (bursts < 1 || bursts > MAX_BURSTS) begin
      $display("ERROR no cases in %s", folder);
      $finish;
    end
    passed = 0;
    failed = 0;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int b = 0; b < bursts; b++) begin
      int started;
      int errors_before;
      int steps;

      errors_before = errors;
      for (int i = 0; i < RECORD_LINES; i++) begin
        record[i] = cases[b * RECORD_LINES + i];
      end
      for (int k = 0; k < 192; k++) begin
        samples[0][k] = record[SAMPLE_BASE0 + k][19:0];
        samples[1][k] = record[SAMPLE_BASE1 + k][19:0];
      end

      // Offer the job
      job_context <= record[0][18:1];
      job_mode <= record[1][0];
      job_parity <= record[1][1];
      job_carrier <= record[1][4:2];
      job_slot <= record[1][7:5];
      job_frame <= record[1][23:8];
      job_start <= 1'b1;
      @(posedge clk);
      job_start <= 1'b0;
      started = cycle;

      // Check the tables at start
      while (!start) begin
        @(posedge clk);
      end
      check("class", 64'(st_class), 64'(record[3][2:0]));
      check("steps", 64'(st_steps), 64'(record[3][15:8]));
      check("mode", 64'(st_mode), 64'(record[1][0]));
      check("header", st_header, record[2]);
      check_tables("at start");
      $display("burst %0d: class %0d header %h, tables after %0d cycles",
               b, st_class, st_header, cycle - started);

      // Take the stream twice, as the sequence estimator does
      steps = int'(record[3][15:8]);
      if (steps != 0) begin
        take_stream(steps, 1);
        z_restart <= 1'b1;
        @(negedge clk);
        z_restart <= 1'b0;
        take_stream(steps, 2);
        $display("burst %0d: %0d z values twice, %0d cycles", b, steps, cycle - started);
      end

      // Check that the tables held through both passes
      check_tables("after the stream");
      repeat (20) @(posedge clk);
      if (z_valid) begin
        $display("ERROR burst %0d: z stream longer than %0d", b, steps);
        errors++;
      end

      if (errors == errors_before) begin
        passed++;
        $display("burst %0d: PASS", b);
      end else begin
        failed++;
        $display("burst %0d: FAIL", b);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("engine front end differs from the model");
    end
    $finish;
  end

  // Give up on a hung burst
  initial begin
    #50_000_000;
    $display("ERROR timeout");
    $display("0 passed, 1 failed");
    $fatal(1, "timeout");
  end

endmodule
