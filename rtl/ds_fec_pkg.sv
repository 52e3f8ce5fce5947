// Block-wide sizes

package ds_fec_pkg;

  localparam int LANES         = 36;
  localparam int BLOCK_BITS    = 360;
  localparam int WORDS         = BLOCK_BITS / LANES;
  localparam int WORD_BITS     = $clog2(WORDS);
  localparam int COLUMNS       = 45;
  localparam int INFO_COLUMNS  = 40;
  localparam int LAYERS        = 5;
  localparam int ITERATIONS    = 5;

  localparam int LLR_BITS      = 5;
  localparam int APP_BITS      = 7;
  localparam int Q_BITS        = 8;
  localparam int MAG_BITS      = 4;

  localparam int CODE_BITS     = 16200;
  localparam int LDPC_INFO     = 14400;
  localparam int BCH_INFO      = 14232;
  localparam int BCH_PARITY    = 168;
  localparam int LDPC_PARITY   = 1800;

  localparam int SCAN_CHAINS   = 16;

  // Channel LLR code for a bit that a shortened codeword leaves out
  localparam logic [LLR_BITS-1:0] LLR_ABSENT = 5'b10000;

endpackage
