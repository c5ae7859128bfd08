// Sample buffer writer

module sample_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sw_valid,
  input  logic [2:0]  sw_carrier,
  input  logic        sw_antenna,
  input  logic        sw_parity,
  input  logic [7:0]  sw_symbol,
  input  logic        sw_clear,
  input  logic [19:0] sw_iq,

  output logic        wr_valid,
  output logic        wr_parity,
  output logic        wr_antenna,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic [63:0] wr_mask
);

  logic        pin_valid;
  logic [2:0]  pin_carrier;
  logic        pin_antenna;
  logic        pin_parity;
  logic [7:0]  pin_symbol;
  logic        pin_clear;
  logic [19:0] pin_iq;

  logic [5:0]  word;
  logic [7:0]  word_start;
  logic [1:0]  lane;
  logic [2:0]  lane_select;

  logic [19:0] wr_iq;
  logic [2:0]  wr_select;
  logic        wr_clear;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_carrier <= '0;
      pin_antenna <= 1'b0;
      pin_parity <= 1'b0;
      pin_symbol <= '0;
      pin_clear <= 1'b0;
      pin_iq <= '0;
    end else begin
      pin_valid <= sw_valid;
      pin_carrier <= sw_carrier;
      pin_antenna <= sw_antenna;
      pin_parity <= sw_parity;
      pin_symbol <= sw_symbol;
      pin_clear <= sw_clear;
      pin_iq <= sw_iq;
    end
  end

  // Split the symbol into word and lane
  // Multiplying by 171/512 gives symbol / 3 exactly for every 8-bit symbol.
  assign word = 6'((17'(pin_symbol) * 17'd171) >> 9);
  assign word_start = 8'(word) + 8'({word, 1'b0});
  assign lane = 2'(pin_symbol - word_start);

  // Decode the sample lane
  always_comb begin
    lane_select = 3'b000;
    lane_select[lane] = 1'b1;
  end

  // Register the write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_parity <= 1'b0;
      wr_antenna <= 1'b0;
      wr_addr <= '0;
      wr_iq <= '0;
      wr_select <= '0;
      wr_clear <= 1'b0;
    end else begin
      wr_valid <= pin_valid;
      wr_parity <= pin_parity;
      wr_antenna <= pin_antenna;
      wr_addr <= {pin_carrier, word};
      wr_iq <= pin_iq;
      wr_select <= lane_select;
      wr_clear <= pin_clear;
    end
  end

  // Place the sample in its lane
  // Bits 63:60 are written as zero with every sample, and a clear also
  // writes zero into lanes 0 and 1.
  always_comb begin
    wr_data = '0;
    wr_mask = {4'hf, 60'd0};
    for (int k = 0; k < 3; k++) begin
      wr_data[20*k +: 20] = wr_select[k] ? wr_iq : 20'd0;
      wr_mask[20*k +: 20] = {20{wr_select[k] || (wr_clear && k < 2)}};
    end
  end

  // Symbols above 191 must be dropped before the partition
  // Each check fires only on a definite failure and never during reset or in
  // test mode, so that neither the state before the first reset nor a state
  // that the scan chains load trips it.
  assert property (@(posedge clk) disable iff (!rst_n || test_mode) (pin_valid && pin_symbol > 8'd191) !== 1'b1);

endmodule
