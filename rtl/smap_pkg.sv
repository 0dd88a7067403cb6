// ============================================================================
// smap_pkg.sv
// Stream mapper constants and beat fields
// ============================================================================

package smap_pkg;

  // ---------------------------------------------------------------- symbol
  localparam int RBS           = 264;
  localparam int SUBCARRIERS   = 3168;
  localparam int LAYERS        = 4;
  localparam int CHAINS        = 4;
  localparam int MAX_SUBBANDS  = 44;
  localparam int MIN_SUBBAND   = 6;

  // ---------------------------------------------------------------- beat header
  localparam int BEAT_W        = 256;
  localparam int TYPE_HI       = 255;
  localparam int TYPE_LO       = 254;
  localparam int CARRIER_BIT   = 253;
  localparam int LAYER_HI      = 252;
  localparam int LAYER_LO      = 251;
  localparam int PAIR_BIT      = 251;
  localparam int SYMBOL_HI     = 250;
  localparam int SYMBOL_LO     = 243;
  localparam int INDEX_HI      = 242;
  localparam int INDEX_LO      = 234;

  localparam logic [1:0] BEAT_LAYER    = 2'd0;
  localparam logic [1:0] BEAT_PRECODER = 2'd1;
  localparam logic [1:0] BEAT_SET      = 2'd2;
  localparam logic [1:0] BEAT_CLOSE    = 2'd3;

  // ---------------------------------------------------------------- layer payload
  localparam int SAMPLE_BITS   = 18;
  localparam int MANTISSA_BITS = 9;
  localparam int EXPONENT_HI   = 219;
  localparam int EXPONENT_LO   = 216;
  localparam int WORDS_PER_RB  = 6;

  // ---------------------------------------------------------------- set header payload
  localparam int BEAM_BITS     = 10;
  localparam int ENABLE_LO     = 40;
  localparam int SBSIZE_LO     = 42;
  localparam int SBSIZE_BITS   = 9;

  // ---------------------------------------------------------------- precoder beats
  localparam int COEF_BITS     = 12;
  localparam int RECORD_BITS   = 96;
  localparam int SET_WORDS     = 66;
  localparam int PBEAT_W       = 224;

  // ---------------------------------------------------------------- ring registers
  localparam logic [5:0] RING_NODE_ID  = 6'h01;
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CARRIERS  = 8'h01;
  localparam logic [7:0] REG_SUBBAND   = 8'h02;
  localparam logic [7:0] REG_PRE       = 8'h03;
  localparam logic [7:0] REG_POST      = 8'h04;
  localparam logic [7:0] REG_MUTE      = 8'h05;
  localparam logic [15:0] ID_VALUE     = 16'h5303;

  // ---------------------------------------------------------------- pipeline
  localparam int MAC_LATENCY   = 9;

endpackage
