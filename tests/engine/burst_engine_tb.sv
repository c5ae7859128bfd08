// Burst engine testbench

`timescale 1ns / 1ps

module burst_engine_tb;

  localparam int RECORD_LINES = 1536;
  localparam int MAX_BURSTS = 64;
  localparam int WORDS_BASE = 16;
  localparam int SAMPLE_BASE0 = 256;
  localparam int SAMPLE_BASE1 = 448;
  localparam int LIMIT_N = 6500;
  localparam int LIMIT_H = 7800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [2:0]  job_carrier = '0;
  logic        job_parity = 1'b0;
  logic        job_mode = 1'b0;
  logic [2:0]  job_slot = '0;
  logic [15:0] job_frame = '0;
  logic [63:0] job_context = '0;
  logic        busy;

  logic        rd_req;
  logic        rd_parity;
  logic [8:0]  rd_addr;
  logic        rd_gnt;
  logic        rd_valid = 1'b0;
  logic [63:0] rd_data0 = '0;
  logic [63:0] rd_data1 = '0;

  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        done;
  logic [15:0] done_cycles;

  logic [63:0] cases [MAX_BURSTS * RECORD_LINES];
  logic [63:0] size [1];
  logic [63:0] record [RECORD_LINES];
  logic [19:0] samples [2][192];

  int          grant_mode;
  int          cycle = 0;
  logic [1:0]  granted = '0;
  logic [8:0]  granted_addr [2];
  int          errors = 0;

  burst_engine dut (.*);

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

  initial begin
    string folder;
    int    bursts;
    int    passed;
    int    failed;
    int    worst [2][2];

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
    worst = '{'{0, 0}, '{0, 0}};

    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    for (int b = 0; b < bursts; b++) begin
      int  errors_before;
      int  words;
      int  taken;
      int  cycles;
      int  limit;
      int  psk;
      int  mode;
      bit  finished;

      errors_before = errors;
      for (int i = 0; i < RECORD_LINES; i++) begin
        record[i] = cases[b * RECORD_LINES + i];
      end
      for (int k = 0; k < 192; k++) begin
        samples[0][k] = record[SAMPLE_BASE0 + k][19:0];
        samples[1][k] = record[SAMPLE_BASE1 + k][19:0];
      end
      words = int'(record[12]);
      mode = int'(record[1][0]);
      psk = record[3][2:0] == 3'd2 ? 1 : 0;

      // Offer the job for one cycle, as the partition does
      while (!job_ready) begin
        @(negedge clk);
      end
      job_context <= record[0];
      job_mode <= record[1][0];
      job_parity <= record[1][1];
      job_carrier <= record[1][4:2];
      job_slot <= record[1][7:5];
      job_frame <= record[1][23:8];
      job_valid <= 1'b1;
      @(negedge clk);
      job_valid <= 1'b0;

      // Take the words with a random ready and wait for done
      taken = 0;
      finished = 0;
      cycles = 0;
      while (!finished) begin
        logic ready;
        ready = ($urandom % 4) != 0;
        out_ready <= ready;
        #1;
        if (out_valid && ready) begin
          if (taken < words) begin
            check($sformatf("burst %0d word %0d", b, taken), out_data, record[WORDS_BASE + taken]);
            check($sformatf("burst %0d last flag %0d", b, taken), 64'(out_last),
                  64'(taken == words - 1));
          end else begin
            $display("ERROR burst %0d: word %0d beyond the %0d expected", b, taken, words);
            errors++;
          end
          taken++;
        end
        // Done comes with the last word taken
        if (done) begin
          finished = 1;
          cycles = int'(done_cycles);
          if (!(out_valid && ready && out_last)) begin
            $display("ERROR burst %0d: done without the last word", b);
            errors++;
          end
        end
        @(negedge clk);
      end
      out_ready <= 1'b0;
      if (taken != words) begin
        $display("ERROR burst %0d: %0d words, expected %0d", b, taken, words);
        errors++;
      end
      @(negedge clk);
      if (busy) begin
        $display("ERROR burst %0d: busy after done", b);
        errors++;
      end

      // Hold each burst to the cycle limit of its mode
      limit = mode != 0 ? LIMIT_H : LIMIT_N;
      if (cycles > worst[mode][psk]) begin
        worst[mode][psk] = cycles;
      end
      if (cycles > limit) begin
        $display("ERROR burst %0d: %0d cycles, limit %0d", b, cycles, limit);
        errors++;
      end

      if (errors == errors_before) begin
        passed++;
        $display("burst %0d: PASS class %0d mode %s, %0d words, %0d cycles",
                 b, record[3][2:0], mode != 0 ? "H" : "N", words, cycles);
      end else begin
        failed++;
        $display("burst %0d: FAIL", b);
      end
    end

    $display("largest cycle counts: mode N %0d (8PSK) %0d (other), mode H %0d (8PSK) %0d (other)",
             worst[0][1], worst[0][0], worst[1][1], worst[1][0]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("burst engine differs from the model");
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
