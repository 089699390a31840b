// ============================================================================
// ldpc_pkg.sv : code, frame and crossbar constants
// ============================================================================

package ldpc_pkg;

  // Code
  localparam int Z                 = 32;
  localparam int LAYERS            = 32;
  localparam int CIRCULANTS        = 36;
  localparam int COLUMNS           = 288;
  localparam int INFO_COLUMNS      = 256;

  // Pool
  localparam int SLOTS             = 5;
  localparam int PAIRS             = 6;

  // Bank frame
  localparam int FRAME             = 88;
  localparam int DECODER_STRIDE    = 22;
  localparam int LEVEL_DELAY       = 9;

  // Streams
  localparam int SOFT_BEATS        = 72;
  localparam int DEC_BEATS         = 64;

  // Crossbar masters
  localparam int MASTERS           = 6;
  localparam int MASTER_SOFT_READ  = 4;
  localparam int MASTER_OUT        = 5;
  localparam int XBAR_LATENCY      = 5;
  localparam int XBAR_READ_LATENCY = 9;

endpackage
