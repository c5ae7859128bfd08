// Burst output: header, then soft words

module output_drain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic [63:0] header,
  input  logic [7:0]  word_count,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [31:0] data,

  output logic        half_write,
  output logic [1:0]  half_index,
  output logic [31:0] half_data,
  input  logic [127:0] halves,
  output logic        word_write,
  output logic [63:0] word_data,
  input  logic [63:0] word_held,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,
  output logic        done
);

  logic [7:0]  remaining_q;
  logic [8:0]  reads_left_q;
  logic [2:0]  reserved_q;
  logic        head_q;
  logic [1:0]  tail_q;
  logic [2:0]  filled_q;

  logic take;
  logic issue;
  logic move;

  assign take = out_valid & out_ready;
  assign done = take & out_last;

  // four halves are reserved from the read until they leave for the output
  assign read_request = (reads_left_q != 9'd0) & (reserved_q < 3'd4);
  assign issue = read_request & read_grant;

  // two halves make an output word once the output is free
  assign move = (filled_q >= 3'd2) & (~out_valid | out_ready);

  // halves and the output word are held in registers that the burst no longer uses
  logic [31:0] half_first;
  logic [31:0] half_second;

  // an output word is halves 0 and 1 or halves 2 and 3
  assign half_first = head_q ? halves[95:64] : halves[31:0];
  assign half_second = head_q ? halves[127:96] : halves[63:32];
  assign half_write = ~go & data_valid;
  assign half_index = tail_q;
  assign half_data = data;
  assign word_write = go | move;
  assign word_data = go ? header : {half_second, half_first};
  assign out_data = word_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      remaining_q <= '0;
      reads_left_q <= '0;
      reserved_q <= '0;
      read_address <= '0;
      head_q <= 1'b0;
      tail_q <= '0;
      filled_q <= '0;
    end else if (go) begin
      out_valid <= 1'b1;
      out_last <= (word_count == 8'd0);
      remaining_q <= word_count;
      reads_left_q <= {word_count, 1'b0};
      reserved_q <= '0;
      read_address <= '0;
      head_q <= 1'b0;
      tail_q <= '0;
      filled_q <= '0;
    end else begin
      reserved_q <= reserved_q + {2'd0, issue} - (move ? 3'd2 : 3'd0);
      filled_q <= filled_q + {2'd0, data_valid} - (move ? 3'd2 : 3'd0);
      if (issue) begin
        reads_left_q <= reads_left_q - 9'd1;
        read_address <= read_address + 8'd1;
      end
      if (data_valid) begin
        tail_q <= tail_q + 2'd1;
      end

      if (move) begin
        out_valid <= 1'b1;
        out_last <= (remaining_q == 8'd1);
        remaining_q <= remaining_q - 8'd1;
        head_q <= ~head_q;
      end else if (take) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
