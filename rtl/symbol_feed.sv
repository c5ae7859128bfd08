// Decided symbols for the soft-output pass

module symbol_feed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [23:0] data,

  input  logic        advance,
  output logic [2:0]  symbol,
  output logic        ready,
  output logic        plenty,

  output logic        store_write,
  output logic [23:0] store_data,
  input  logic [23:0] stored
);

  logic [23:0] current_q;
  logic [3:0]  count_q;
  logic        next_valid_q;
  logic [4:0]  fetch_q;
  logic [1:0]  outstanding_q;

  logic [1:0]  held;

  assign held = {1'b0, count_q != 4'd0} + {1'b0, next_valid_q};

  // keep two words held or in flight
  assign read_request = ({1'b0, held} + {1'b0, outstanding_q}) < 3'd2;
  assign read_address = 8'd192 + {3'd0, fetch_q};

  assign symbol = current_q[2:0];
  assign ready = (count_q != 4'd0);
  assign plenty = next_valid_q | (count_q >= 4'd3);

  // consume, refill from the held word, then place an arriving word
  logic [23:0] current_next;
  logic [3:0]  count_next;
  logic        next_valid_next;
  logic        store_next;

  always_comb begin
    current_next = advance ? {3'd0, current_q[23:3]} : current_q;
    count_next = advance ? count_q - 4'd1 : count_q;
    next_valid_next = next_valid_q;
    store_next = 1'b0;
    if (count_next == 4'd0 && next_valid_next) begin
      current_next = stored;
      count_next = 4'd8;
      next_valid_next = 1'b0;
    end
    if (data_valid) begin
      if (count_next == 4'd0) begin
        current_next = data;
        count_next = 4'd8;
      end else begin
        store_next = 1'b1;
        next_valid_next = 1'b1;
      end
    end
  end

  // the held word lives in the traceback's packing register, which is idle in the soft-output pass
  assign store_write = store_next & ~load;
  assign store_data = data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
      count_q <= '0;
      next_valid_q <= 1'b0;
      fetch_q <= '0;
      outstanding_q <= '0;
    end else if (load) begin
      count_q <= '0;
      next_valid_q <= 1'b0;
      fetch_q <= '0;
      outstanding_q <= '0;
    end else begin
      current_q <= current_next;
      count_q <= count_next;
      next_valid_q <= next_valid_next;
      if (read_request && read_grant) begin
        fetch_q <= fetch_q + 5'd1;
      end
      outstanding_q <= outstanding_q + {1'b0, read_request & read_grant} - {1'b0, data_valid};
    end
  end

endmodule
