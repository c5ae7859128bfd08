// Burst classifier

module classifier (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic [22:0]       energy_sum,
  input  logic [24:0]       noise_sum,
  input  logic [4:0]        hypothesis,
  input  logic [3:0]        index,
  input  logic signed [5:0] window_start,
  input  logic [7:0]        threshold,
  input  logic              mode,

  output logic              done,
  output logic [2:0]        burst_class,
  output logic [2:0]        training_sequence,
  output logic [7:0]        quality,
  output logic [7:0]        noise_level,
  output logic signed [7:0] timing,
  output logic [7:0]        steps,
  output logic [3:0]        shift
);

  logic [7:0]        energy_log;
  logic [7:0]        noise_log;
  logic [7:0]        energy_log_q;
  logic [7:0]        noise_log_q;
  logic              measured;
  logic signed [9:0] quality_wide;
  logic signed [9:0] noise_wide;
  logic [7:0]        quality_next;
  logic [2:0]        class_next;

  log_scale u_energy_log (
    .value  (25'(energy_sum)),
    .scaled (energy_log)
  );

  log_scale u_noise_log (
    .value  (noise_sum),
    .scaled (noise_log)
  );

  // Register both logarithms first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_log_q <= '0;
      noise_log_q <= '0;
      measured <= 1'b0;
    end else begin
      measured <= start;
      if (start) begin
        energy_log_q <= energy_log;
        noise_log_q <= noise_log;
      end
    end
  end

  // Measure quality in eighths of an octave of signal to noise ratio, offset by 100
  assign quality_wide = 10'(energy_log_q) - 10'(noise_log_q) + 10'sd100;
  assign noise_wide = 10'(noise_log_q) - 10'sd44;

  always_comb begin
    if (quality_wide < 10'sd0) begin
      quality_next = 8'd0;
    end else if (quality_wide > 10'sd255) begin
      quality_next = 8'd255;
    end else begin
      quality_next = quality_wide[7:0];
    end
  end

  // Name the class from the best hypothesis
  always_comb begin
    if (quality_next < threshold) begin
      class_next = eq_pkg::CLASS_NONE;
    end else if (hypothesis < 5'd8) begin
      class_next = eq_pkg::CLASS_GMSK;
    end else if (hypothesis < 5'd16) begin
      class_next = eq_pkg::CLASS_8PSK;
    end else if (hypothesis == 5'd16) begin
      class_next = eq_pkg::CLASS_ACCESS;
    end else begin
      class_next = eq_pkg::CLASS_DUMMY;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      burst_class <= '0;
      training_sequence <= '0;
      quality <= '0;
      noise_level <= '0;
      timing <= '0;
      shift <= '0;
    end else begin
      done <= measured;
      if (measured) begin
        burst_class <= class_next;
        training_sequence <= class_next == eq_pkg::CLASS_GMSK || class_next == eq_pkg::CLASS_8PSK
                    ? hypothesis[2:0] : 3'd0;
        quality <= quality_next;
        noise_level <= noise_wide < 10'sd0 ? 8'd0 : noise_wide[7:0];
        timing <= 8'(window_start) + 8'(index);
        // Bring the tap energy below 2048 so that every table and stream value fits
        shift <= energy_log_q[7:3] > 5'd10 ? 4'(energy_log_q[7:3] - 5'd10) : 4'd0;
      end
    end
  end

  // Count the trellis steps of the class
  always_comb begin
    case (burst_class)
      eq_pkg::CLASS_GMSK, eq_pkg::CLASS_8PSK: steps = mode ? 8'd172 : 8'd148;
      eq_pkg::CLASS_ACCESS: steps = 8'd88;
      default: steps = 8'd0;
    endcase
  end

endmodule
