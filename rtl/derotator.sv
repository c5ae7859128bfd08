// Sample derotator

module derotator (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    modulation,

  input  logic                    symbol_valid,
  input  logic [3:0]              symbol_phase,
  input  logic [39:0]             symbol_data,
  output logic                    symbol_take,

  input  logic                    mul_claim,
  output logic [3:0][11:0]        mul_a,
  output logic [3:0][9:0]         mul_b,
  input  logic [11:0]             mul_sum_first,
  input  logic [11:0]             mul_sum_second,

  output logic                    sample_valid,
  output logic [43:0]             sample,
  input  logic                    sample_take,
  output logic                    busy
);

  logic [1:0][43:0] fifo;
  logic [1:0]       fifo_count;
  logic [1:0]       pending;
  logic             half;
  logic             issue;
  logic             push;
  logic [43:0]      push_data;
  logic             pop;

  logic [1:0][1:0] issued;
  logic [21:0]      partial;

  logic [3:0]       table_index;
  logic signed [9:0] cosine;
  logic signed [9:0] sine;
  logic signed [9:0] in_real;
  logic signed [9:0] in_imag;
  logic [43:0]      rotated;
  logic [21:0]      finished;

  assign pop = sample_valid && sample_take;
  assign sample_valid = fifo_count != '0;
  assign sample = fifo[0];
  assign busy = sample_valid || pending != '0 || issued != '0;

  // Rotate by a quarter turn per symbol for GMSK
  function automatic logic [21:0] quarter(input logic [19:0] raw, input logic [1:0] turn);
    logic signed [10:0] i;
    logic signed [10:0] q;
    i = 11'(signed'(raw[9:0]));
    q = 11'(signed'(raw[19:10]));
    case (turn)
      2'd0: quarter = {q, i};
      2'd1: quarter = {-i, q};
      2'd2: quarter = {-q, -i};
      default: quarter = {i, -q};
    endcase
  endfunction

  assign rotated = {quarter(symbol_data[39:20], symbol_phase[1:0]),
                    quarter(symbol_data[19:0], symbol_phase[1:0])};

  // Look up exp(-j 3 pi k / 8) for 8PSK
  assign table_index = symbol_phase[3:0] + {symbol_phase[2:0], 1'b0};
  assign cosine = eq_rom_pkg::DEROTATION_COSINE[table_index];
  assign sine = eq_rom_pkg::DEROTATION_SINE[table_index];
  assign in_real = half ? symbol_data[29:20] : symbol_data[9:0];
  assign in_imag = half ? symbol_data[39:30] : symbol_data[19:10];

  // Issue one antenna per free multiplier cycle
  assign issue = modulation && symbol_valid && !mul_claim
                 && (half || 3'(fifo_count) + 3'(pending) < 3'd2);
  assign symbol_take = modulation ? issue && half
                                  : symbol_valid && 3'(fifo_count) - 3'(pop) < 3'd2;

  always_comb begin
    mul_a = '0;
    mul_b = '0;
    if (issue) begin
      mul_a[0] = 12'(in_real);
      mul_b[0] = cosine;
      mul_a[1] = 12'(in_imag);
      mul_b[1] = sine;
      mul_a[2] = 12'(in_imag);
      mul_b[2] = cosine;
      mul_a[3] = 12'(in_real);
      mul_b[3] = sine;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      issued <= '0;
    end else begin
      if (issue) begin
        half <= !half;
      end
      issued <= {issued[0], {issue && half, issue && !half}};
    end
  end

  // Round the sums of the products to 11 bits
  assign finished = {mul_sum_second[11:1] + 11'(mul_sum_second[0]),
                     mul_sum_first[11:1] + 11'(mul_sum_first[0])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (issued[1][0]) begin
      partial <= finished;
    end
  end

  // Queue finished samples
  always_comb begin
    push = 1'b0;
    push_data = rotated;
    if (modulation) begin
      push = issued[1][1];
      push_data = {finished, partial};
    end else begin
      push = symbol_valid && symbol_take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending + 2'(issue && !half) - 2'(push && modulation);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
      fifo_count <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          fifo[fifo_count[0]] <= push_data;
          fifo_count <= fifo_count + 2'd1;
        end
        2'b01: begin
          fifo[0] <= fifo[1];
          fifo_count <= fifo_count - 2'd1;
        end
        2'b11: begin
          if (fifo_count == 2'd1) begin
            fifo[0] <= push_data;
          end else begin
            fifo[0] <= fifo[1];
            fifo[1] <= push_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
