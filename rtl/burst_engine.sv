// Burst engine

module burst_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_carrier,
  input  logic        job_parity,
  input  logic        job_mode,
  input  logic [2:0]  job_slot,
  input  logic [15:0] job_frame,
  input  logic [63:0] job_context,
  output logic        busy,

  output logic        rd_req,
  output logic        rd_parity,
  output logic [8:0]  rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_valid,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        done,
  output logic [15:0] done_cycles
);

  logic              job_start;
  logic [15:0]       cycles;
  logic [45:0]       unused_context;

  logic              start;
  logic [2:0]        st_class;
  logic              st_mode;
  logic [7:0]        st_steps;
  logic [63:0]       st_header;
  logic [3:0][15:0]  st_rho_re;
  logic [3:0][15:0]  st_rho_im;
  logic [5:0][11:0]  st_cross_re;
  logic [5:0][11:0]  st_cross_im;
  logic              z_valid;
  logic              z_ready;
  logic [8:0][15:0]  z_re;
  logic [8:0][15:0]  z_im;
  logic              z_restart;

  // Accept a job while idle and stay busy until its last word is taken
  assign job_ready = !busy;
  assign job_start = job_valid && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (job_start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // Count the cycles of the burst, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycles <= '0;
    end else if (job_start) begin
      cycles <= 16'd1;
    end else if (busy && cycles != 16'hFFFF) begin
      cycles <= cycles + 16'd1;
    end
  end

  assign done_cycles = cycles;

  // Leave the enable bit and the reserved bits to the scheduler
  assign unused_context = {job_context[63:19], job_context[0]};

  engine_front u_front (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .job_start    (job_start),
    .job_carrier  (job_carrier),
    .job_parity   (job_parity),
    .job_mode     (job_mode),
    .job_slot     (job_slot),
    .job_frame    (job_frame),
    .job_context  (job_context[18:1]),
    .rd_req       (rd_req),
    .rd_parity    (rd_parity),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_valid     (rd_valid),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .start        (start),
    .st_class     (st_class),
    .st_mode      (st_mode),
    .st_steps     (st_steps),
    .st_header    (st_header),
    .st_rho_re    (st_rho_re),
    .st_rho_im    (st_rho_im),
    .st_cross_re  (st_cross_re),
    .st_cross_im  (st_cross_im),
    .z_valid      (z_valid),
    .z_ready      (z_ready),
    .z_re         (z_re),
    .z_im         (z_im),
    .z_restart    (z_restart)
  );

  seq_est u_seq_est (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .start       (start),
    .st_class    (st_class),
    .st_mode     (st_mode),
    .st_steps    (st_steps),
    .st_header   (st_header),
    .st_rho_re   (st_rho_re),
    .st_rho_im   (st_rho_im),
    .st_cross_re (st_cross_re),
    .st_cross_im (st_cross_im),
    .z_valid     (z_valid),
    .z_ready     (z_ready),
    .z_re        (z_re),
    .z_im        (z_im),
    .z_restart   (z_restart),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .done        (done)
  );

endmodule
