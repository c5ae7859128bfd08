// Traceback unit testbench

module traceback_tb;

  localparam int SYMBOL_BASE = 192;
  localparam int TIMEOUT = 2000;
  localparam int LENGTHS [10] = '{148, 172, 88, 1, 2, 8, 9, 16, 17, 100};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // design under test
  logic        psk;
  logic        begin_trace;
  logic [3:0]  end_state;
  logic [7:0]  last_step;
  logic        read_request;
  logic [7:0]  read_address;
  logic        read_grant;
  logic        data_valid;
  logic [23:0] data;
  logic        write_request;
  logic [7:0]  write_address;
  logic [23:0] write_data;
  logic        finished;
  logic        store_write;
  logic [23:0] store_data;
  logic [23:0] stored;

  traceback dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .psk           (psk),
    .begin_trace   (begin_trace),
    .end_state     (end_state),
    .last_step     (last_step),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_grant    (read_grant),
    .data_valid    (data_valid),
    .data          (data),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .finished      (finished),
    .store_write   (store_write),
    .store_data    (store_data),
    .stored        (stored)
  );

  // survivor SRAM as the estimator serves it: writes first, data two cycles after the grant
  // The trace must not depend on the latency, so each round also runs with data a cycle later.
  logic [23:0] memory [256];
  logic        busy;
  int          busy_percent;
  int          latency;
  logic [2:0]  pipe_valid;
  logic [7:0]  pipe_address [3];

  assign read_grant = read_request & ~write_request & ~busy;
  assign data_valid = pipe_valid[latency - 1];
  assign data = memory[pipe_address[latency - 1]];

  // reads and writes seen at the ports
  bit   tracing;
  int   next_read;
  int   steps;
  int   errors;
  int   writes;
  bit   written [32];

  always @(posedge clk) begin
    pipe_valid <= {pipe_valid[1:0], read_grant};
    pipe_address[0] <= read_address;
    pipe_address[1] <= pipe_address[0];
    pipe_address[2] <= pipe_address[1];

    if (tracing && read_request) begin
      if (next_read < 1) begin
        if (errors < 10) begin
          $display("ERROR length %0d: read of word %0d requested after word 1 was read", steps, read_address);
        end
        errors++;
      end else if (int'(read_address) != next_read) begin
        if (errors < 10) begin
          $display("ERROR length %0d: read of word %0d requested, word %0d expected", steps, read_address, next_read);
        end
        errors++;
      end
      if (read_grant) begin
        next_read--;
      end
    end

    if (tracing && write_request) begin
      int word = int'(write_address) - SYMBOL_BASE;
      if (word < 0 || word > (steps - 1) / 8 || written[word]) begin
        if (errors < 10) begin
          $display("ERROR length %0d: write to word %0d", steps, write_address);
        end
        errors++;
      end else begin
        written[word] = 1'b1;
      end
      memory[write_address] = write_data;
      writes++;
    end
  end

  always @(negedge clk) begin
    busy <= $urandom_range(99) < busy_percent;
  end

  // decided symbols from the end state, as the traceback section of the sequence estimator specifies them
  function automatic void expected_symbols(int length, bit is_psk, int state, ref int decided [256]);
    for (int k = length - 1; k >= 0; k--) begin
      decided[k] = is_psk ? state : state & 1;
      if (is_psk) begin
        state = int'((memory[k] >> (3 * state)) & 24'd7);
      end else begin
        state = (state >> 1) | (int'(memory[k][state]) << 3);
      end
    end
  endfunction

  // one traceback of the given length
  task automatic run_trace(int length, bit is_psk);
    int decided [256];
    int state = is_psk ? $urandom_range(7) : 8 * $urandom_range(1);
    int waited = 0;
    int errors_before = errors;

    for (int k = 0; k < 256; k++) begin
      memory[k] = k < length ? (is_psk ? 24'($urandom) : {8'd0, 16'($urandom)}) : 24'($urandom);
    end
    expected_symbols(length, is_psk, state, decided);
    for (int w = 0; w < 32; w++) begin
      written[w] = 1'b0;
    end
    steps = length;
    next_read = length - 1;
    writes = 0;

    @(negedge clk);
    psk = is_psk;
    end_state = 4'(state);
    last_step = 8'(length - 1);
    begin_trace = 1'b1;
    tracing = 1'b1;
    @(negedge clk);
    begin_trace = 1'b0;
    while (!finished && waited < TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= TIMEOUT) begin
      $display("ERROR length %0d: not finished within %0d cycles", length, TIMEOUT);
      errors++;
    end

    // let reads still in flight come back before the next trace
    repeat (6) @(negedge clk);
    tracing = 1'b0;
    if (next_read > 0) begin
      $display("ERROR length %0d: finished with words %0d down to 1 unread", length, next_read);
      errors++;
    end else if (next_read < 0) begin
      $display("ERROR length %0d: %0d reads granted beyond word 1", length, -next_read);
      errors++;
    end
    for (int w = 0; w <= (length - 1) / 8; w++) begin
      logic [23:0] word = memory[SYMBOL_BASE + w];
      if (!written[w]) begin
        $display("ERROR length %0d: symbol word %0d never written", length, w);
        errors++;
        continue;
      end
      for (int i = 0; i < 8 && 8 * w + i < length; i++) begin
        if (int'(word[3 * i +: 3]) != decided[8 * w + i]) begin
          if (errors < 10) begin
            $display("ERROR length %0d: step %0d decided %0d, expected %0d", length, 8 * w + i,
                     word[3 * i +: 3], decided[8 * w + i]);
          end
          errors++;
        end
      end
    end
    $display("%s length %3d, latency %0d, grants refused %2d%%: %3d cycles, %2d words written, %s",
             is_psk ? "8PSK" : "GMSK", length, latency, busy_percent, waited + 1, writes,
             errors == errors_before ? "pass" : "FAIL");
  endtask

  // the symbol feed's word held in the packing register between traces
  task automatic run_store(int cycles);
    logic [23:0] expected = stored;
    int errors_before = errors;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (stored !== expected) begin
        if (errors < 10) begin
          $display("ERROR stored word %06h, expected %06h", stored, expected);
        end
        errors++;
      end
      store_write = $urandom_range(99) < 30;
      store_data = 24'($urandom);
      if (store_write) begin
        expected = store_data;
      end
    end
    @(negedge clk);
    store_write = 1'b0;
    $display("stored words: %0d cycles, %s", cycles, errors == errors_before ? "pass" : "FAIL");
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("traceback bench, seed %0d", seed);

    psk = 1'b0;
    begin_trace = 1'b0;
    end_state = '0;
    last_step = '0;
    busy_percent = 0;
    latency = 2;
    tracing = 1'b0;
    store_write = 1'b0;
    store_data = '0;
    errors = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 4; round++) begin
      busy_percent = round[0] ? 30 : 0;
      latency = round < 2 ? 2 : 3;
      for (int is_psk = 0; is_psk < 2; is_psk++) begin
        foreach (LENGTHS[i]) begin
          run_trace(LENGTHS[i], is_psk[0]);
        end
      end
      run_store(100);
    end

    if (errors == 0) begin
      $display("PASS traceback bench");
    end else begin
      $display("FAIL traceback bench: %0d errors", errors);
    end
    $finish;
  end

endmodule
