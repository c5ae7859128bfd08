// Tugtupite-EQ shared constants

package eq_pkg;

  // sizing
  localparam int PARTITIONS = 4;
  localparam int ENGINES = 1;
  localparam int CARRIERS = 32;
  localparam int LOCAL_CARRIERS = 8;
  localparam int SCAN_CHAINS = 8;

  // sample stream
  localparam int SAMPLE_BITS = 20;
  localparam int SYMBOL_CYCLES = 384;
  localparam int MAX_SAMPLES = 192;

  // burst classes
  localparam logic [2:0] CLASS_NONE = 3'd0;
  localparam logic [2:0] CLASS_GMSK = 3'd1;
  localparam logic [2:0] CLASS_8PSK = 3'd2;
  localparam logic [2:0] CLASS_ACCESS = 3'd3;
  localparam logic [2:0] CLASS_DUMMY = 3'd4;

  // job fields
  localparam int FRAME_BITS = 16;
  localparam int CONTEXT_BITS = 64;

  // result log word
  localparam int RESULT_BITS = 32;

endpackage
