// Partition job queue testbench

`timescale 1ns/1ps

module eq_part_tb;

  import eq_tb_pkg::*;

  // Each round offers one job per engine and one more on consecutive
  // cycles, so the last job of a round waits in the partition's job registers.
  localparam int ROUNDS = 2;
  localparam int ROUND_JOBS = PART_ENGINES + 1;
  localparam int JOB_COUNT = ROUNDS * ROUND_JOBS;
  localparam int SENT_SYMBOLS = 156;

  // jobs of both rounds, three per round with the waiting job third
  localparam int CARRIERS [6] = '{1, 4, 3, 3, 6, 4};
  localparam int SLOTS [6] = '{2, 0, 5, 5, 7, 2};
  localparam int FRAMES [6] = '{16'h0F0F, 16'h1234, 16'hA5C3, 16'hF0F0, 16'h4321, 16'h5A3C};
  localparam int RECORDS [6] = '{1, 2, 0, 5, 3, 6};

  logic clk = 1'b0;

  // Start high so that the reset gives a falling edge before the first clock
  logic rst_n = 1'b1;

  logic        sw_valid = 1'b0;
  logic [2:0]  sw_carrier = '0;
  logic        sw_antenna = 1'b0;
  logic        sw_parity = 1'b0;
  logic [7:0]  sw_symbol = '0;
  logic [19:0] sw_iq = '0;

  logic        job_valid = 1'b0;
  wire         job_ready;
  logic [2:0]  job_carrier = '0;
  logic        job_parity = 1'b0;
  logic [2:0]  job_slot = '0;
  logic [15:0] job_frame = '0;
  logic [18:1] job_context = '0;

  wire         sb_valid;
  logic        sb_ready = 1'b0;
  wire  [63:0] sb_data;
  wire         sb_last;
  wire         res_valid;
  wire         res_engine;
  wire  [15:0] res_cycles;
  wire  [7:0]  scan_out;

  eq_part dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .sw_valid    (sw_valid),
    .sw_carrier  (sw_carrier),
    .sw_antenna  (sw_antenna),
    .sw_parity   (sw_parity),
    .sw_symbol   (sw_symbol),
    .sw_clear    (1'b0),
    .sw_iq       (sw_iq),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_carrier (job_carrier),
    .job_parity  (job_parity),
    .job_mode    (1'b0),
    .job_slot    (job_slot),
    .job_frame   (job_frame),
    .job_context (job_context),
    .sb_valid    (sb_valid),
    .sb_ready    (sb_ready),
    .sb_data     (sb_data),
    .sb_last     (sb_last),
    .res_valid   (res_valid),
    .res_engine  (res_engine),
    .res_cycles  (res_cycles)
  );

  int period_ps = 8013;
  int seed = 1;

  initial begin
    real stated;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", stated)) period_ps = int'(stated * 1000.0 + 0.5);
    #(period_ps * 1ps / 3);
    forever begin
      clk = 1'b1;
      #((period_ps / 2) * 1ps);
      clk = 1'b0;
      #((period_ps - period_ps / 2) * 1ps);
    end
  end

  always @(posedge clk) core_cycles++;

  // expected bursts
  int job_record [JOB_COUNT];
  logic [63:0] job_header [JOB_COUNT];
  bit job_done [JOB_COUNT];
  int done_count = 0;
  int result_count = 0;
  int held_count = 0;

  function automatic int column(int round, int index);
    return 3 * round + ((index == ROUND_JOBS - 1) ? 2 : index);
  endfunction

  function automatic logic [63:0] expected_header(int record, int carrier, int slot, int frame);
    logic [63:0] header = record_header(record);
    header[15:0] = frame[15:0];
    header[18:16] = slot[2:0];
    header[21:19] = carrier[2:0];
    return header;
  endfunction

  // take words from sb_*
  int current = -1;
  int word_index = 0;

  always @(posedge clk) begin
    if (rst_n && sb_valid && sb_ready) begin
      if (current < 0) begin
        for (int j = 0; j < JOB_COUNT; j++)
          if (current < 0 && !job_done[j] && job_header[j] === sb_data) current = j;
        if (current < 0) fail($sformatf("partition sent header %016h, which matches no job", sb_data));
        word_index = 0;
      end else begin
        if (sb_data !== record_soft(job_record[current], word_index))
          fail($sformatf("job %0d soft word %0d: got %016h, expected %016h", current, word_index, sb_data,
                         record_soft(job_record[current], word_index)));
        word_index++;
      end
      if (sb_last !== (word_index == record_soft_count(job_record[current])))
        fail($sformatf("job %0d: sb_last is %0b at word %0d of %0d", current, sb_last, word_index,
                       record_soft_count(job_record[current])));
      if (sb_last) begin
        job_done[current] = 1'b1;
        done_count++;
        note($sformatf("job %0d: carrier %0d slot %0d frame %04h, %0d soft words match", current,
                       job_header[current][21:19], job_header[current][18:16], job_header[current][15:0], word_index));
        current = -1;
      end
    end
    sb_ready <= #1 $urandom_range(99) < 70;
  end

  // count results
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (res_cycles == 0) fail("res_valid with a cycle count of 0");
      result_count++;
    end
  end

  // write both antennas of one burst
  task automatic write_burst(int record, int carrier, bit parity);
    for (int antenna = 0; antenna < 2; antenna++) begin
      for (int symbol = 0; symbol < SENT_SYMBOLS; symbol++) begin
        @(posedge clk);
        #1;
        sw_valid = 1'b1;
        sw_carrier = 3'(carrier);
        sw_antenna = antenna[0];
        sw_parity = parity;
        sw_symbol = 8'(symbol);
        sw_iq = record_sample(record, antenna, symbol);
      end
    end
    @(posedge clk);
    #1;
    sw_valid = 1'b0;
  endtask

  // offer the jobs of one round, one per cycle while job_ready is high
  task automatic offer_round(int round);
    int next = 0;
    wait (job_ready === 1'b1);
    @(posedge clk);
    #1;
    while (next < ROUND_JOBS) begin
      int j = round * ROUND_JOBS + next;
      bit taken;
      job_valid = 1'b1;
      job_carrier = 3'(CARRIERS[column(round, next)]);
      job_parity = round[0];
      job_slot = 3'(SLOTS[column(round, next)]);
      job_frame = 16'(FRAMES[column(round, next)]);
      job_context = record_context(job_record[j])[18:1];
      taken = job_ready;
      @(posedge clk);
      #1;
      if (taken) next++;
    end
    job_valid = 1'b0;

    // check that the last job waits
    if (job_ready !== 1'b0) fail("job_ready is high while a job waits for an engine");
    held_count++;
    note($sformatf("round %0d: %0d jobs on consecutive cycles, carrier %0d waits for an engine", round, ROUND_JOBS,
                   CARRIERS[3 * round + 2]));
  endtask

  // load the case set
  task automatic load_records(string name);
    logic [31:0] size [1];
    size[0] = '0;
    $readmemh({"tests/cases/", name, "/size.hex"}, size);
    record_count = int'(size[0]);
    if (record_count < 8 || record_count > MAX_RECORDS) fail($sformatf("case set %s holds %0d bursts", name, record_count));
    $readmemh({"tests/cases/", name, "/bursts.hex"}, case_words, 0, record_count * RECORD_LINES - 1);
    note($sformatf("case set %s: %0d bursts", name, record_count));
  endtask

  initial begin
    load_records("n_clean");
    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < ROUND_JOBS; k++) begin
        int j;
        int c;
        j = round * ROUND_JOBS + k;
        c = column(round, k);
        job_record[j] = RECORDS[c];
        job_header[j] = expected_header(job_record[j], CARRIERS[c], SLOTS[c], FRAMES[c]);
        job_done[j] = 1'b0;
      end
    end

    fork
      begin
        #(2_000_000.0);
        fail("watchdog: partition bench still running after 2 ms");
      end
    join_none

    #(1.0);
    rst_n = 1'b0;
    #(100.0);
    rst_n = 1'b1;
    note($sformatf("partition out of reset, %0d engines", PART_ENGINES));

    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < ROUND_JOBS; k++) write_burst(RECORDS[column(round, k)], CARRIERS[column(round, k)], round[0]);
      repeat (4) @(posedge clk);
      offer_round(round);
      wait (done_count == (round + 1) * ROUND_JOBS);
    end

    repeat (8) @(posedge clk);
    if (result_count != JOB_COUNT) fail($sformatf("%0d results for %0d bursts", result_count, JOB_COUNT));
    note($sformatf("%0d bursts checked, %0d held jobs", done_count, held_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
