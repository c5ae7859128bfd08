// Burst sample reader

module sample_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              clear,
  input  logic              mode,
  input  logic              parity,
  input  logic [2:0]        carrier,

  input  logic              start,
  input  logic signed [8:0] first,
  input  logic [7:0]        count,
  input  logic              descend,
  output logic              idle,

  output logic              rd_req,
  output logic              rd_parity,
  output logic [8:0]        rd_addr,
  input  logic              rd_gnt,
  input  logic              rd_valid,
  input  logic [63:0]       rd_data0,
  input  logic [63:0]       rd_data1,

  output logic              symbol_valid,
  output logic [3:0]        symbol_phase,
  output logic [39:0]       symbol_data,
  input  logic              symbol_take
);

  logic signed [8:0] index;
  logic [7:0]        remaining;
  logic              direction;
  logic [5:0]        word;
  logic [1:0]        lane;
  logic [5:0]        first_word;
  logic [1:0]        first_lane;

  logic [2:0][39:0]  buffer;
  logic [5:0]        buffer_word;
  logic              buffer_valid;
  logic              waiting;

  logic              in_range;
  logic              outside;
  logic              active;
  logic              step;
  logic signed [8:0] step_index;
  logic              buffered;
  logic [7:0]        last_symbol;

  // Split the first symbol into word and lane
  // Multiplying by 171 and dropping 9 bits divides by 3 exactly below 512.
  assign first_word = 6'((17'(first[7:0]) * 17'd171) >> 9);
  assign first_lane = 2'(first[7:0] - 8'(first_word) * 8'd3);

  assign last_symbol = mode ? 8'd186 : 8'd155;
  assign buffered = buffer_valid && buffer_word == word;

  // Present the current symbol, zero outside the stored range
  // The range check and the idle state come from registers set with index and
  // remaining, to keep their compares off the path through the derotator into
  // the multiplier operands.
  assign in_range = !outside;
  assign idle = !active;
  assign symbol_valid = !idle && (!in_range || buffered);
  assign symbol_phase = index[3:0];
  always_comb begin
    symbol_data = '0;
    if (in_range) begin
      case (lane)
        2'd0: symbol_data = buffer[0];
        2'd1: symbol_data = buffer[1];
        default: symbol_data = buffer[2];
      endcase
    end
  end

  // Step through the stream
  assign step = symbol_valid && symbol_take;
  assign step_index = direction ? index - 9'sd1 : index + 9'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      remaining <= '0;
      active <= 1'b0;
      outside <= 1'b0;
      direction <= 1'b0;
      word <= '0;
      lane <= '0;
    end else if (start) begin
      index <= first;
      remaining <= count;
      active <= count != '0;
      outside <= first[8] || first[7:0] > last_symbol;
      direction <= descend;
      word <= first[8] ? 6'd0 : first_word;
      lane <= first[8] ? 2'd0 : first_lane;
    end else if (step) begin
      index <= step_index;
      remaining <= remaining - 8'd1;
      active <= remaining != 8'd1;
      outside <= step_index[8] || step_index[7:0] > last_symbol;
      if (direction) begin
        if (lane == 2'd0) begin
          lane <= 2'd2;
          word <= word - 6'd1;
        end else begin
          lane <= lane - 2'd1;
        end
      end else begin
        if (!index[8]) begin
          if (lane == 2'd2) begin
            lane <= 2'd0;
            word <= word + 6'd1;
          end else begin
            lane <= lane + 2'd1;
          end
        end
      end
    end
  end

  // Check the registered flags against index and remaining
  // The check holds in functional mode after reset: in test mode the chains
  // load any state.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode)
                   idle == (remaining == '0)
                   && (idle || in_range == (!index[8] && index[7:0] <= last_symbol)));

  // Fetch the word of the current symbol
  assign rd_parity = parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= 1'b0;
      rd_addr <= '0;
      waiting <= 1'b0;
    end else if (rd_req) begin
      if (rd_gnt) begin
        rd_req <= 1'b0;
        waiting <= 1'b1;
      end
    end else if (waiting) begin
      if (rd_valid) begin
        waiting <= 1'b0;
      end
    end else if (!idle && in_range && !buffered && !start) begin
      rd_req <= 1'b1;
      rd_addr <= {carrier, word};
    end
  end

  // Keep the three samples of each antenna
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      buffer_word <= '0;
      buffer_valid <= 1'b0;
    end else if (clear) begin
      buffer_valid <= 1'b0;
    end else if (waiting && rd_valid) begin
      for (int l = 0; l < 3; l++) begin
        buffer[l] <= {rd_data1[20 * l +: 20], rd_data0[20 * l +: 20]};
      end
      buffer_word <= rd_addr[5:0];
      buffer_valid <= 1'b1;
    end
  end

endmodule
