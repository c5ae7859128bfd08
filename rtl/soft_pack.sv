// Soft value packing into survivor words

module soft_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        byte_valid,
  input  logic [7:0]  byte_value,
  input  logic        pad,

  output logic        write_request,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [7:0]  word_count,
  output logic        aligned
);

  logic [8:0]  count_q;
  logic [23:0] pack_q;
  logic        push;
  logic [7:0]  value;

  // pad with zero values up to a whole output word
  assign push = byte_valid | (pad & ~aligned);
  assign value = byte_valid ? byte_value : 8'd0;

  assign write_request = push & (count_q[1:0] == 2'd3);
  assign write_address = {1'b0, count_q[8:2]};
  assign write_data = {value, pack_q};

  assign word_count = {2'b00, count_q[8:3]};
  assign aligned = (count_q[2:0] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      pack_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else if (push) begin
      count_q <= count_q + 9'd1;
      pack_q <= {value, pack_q[23:8]};
    end
  end

endmodule
