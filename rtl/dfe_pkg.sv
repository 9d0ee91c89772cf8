package dfe_pkg;

  // row and symbol formats
  localparam int SYMBOLS_PER_ROW = 16;
  localparam int COMPONENTS = 4;
  localparam int SAMPLE_BITS = 6;
  localparam int SYMBOL_BITS = COMPONENTS * SAMPLE_BITS;
  localparam int ROW_BITS = SYMBOLS_PER_ROW * SYMBOL_BITS;
  localparam int SOFT_BITS = 5;
  localparam int SOFT_SYMBOL_BITS = COMPONENTS * SOFT_BITS;
  localparam int OUT_ROW_BITS = SYMBOLS_PER_ROW * SOFT_SYMBOL_BITS;

  // schedule
  localparam int CHAINS = 8;
  localparam int FRAME_CYCLES = 256;
  localparam int ROWS_PER_SUBBLOCK = 15;
  localparam int SLOT_CYCLES = 16;
  localparam int CHAIN_OFFSET = 34;
  localparam int TAP_BEATS = 4;

  // taps and adaptation
  localparam int TAP_BITS = 6;
  localparam int TAPS = 64;
  localparam int TAP_SET_BITS = TAPS * TAP_BITS;
  localparam int TAP_BEAT_BITS = TAP_SET_BITS / TAP_BEATS;
  localparam int ACC_BITS = 28;
  localparam int ACC_FRACTION = 22;
  localparam int ERROR_BITS = 8;
  localparam int SAMPLE_WORD_BITS = 112;
  localparam int SAMPLE_BEAT_BITS = SAMPLE_WORD_BITS / 4;
  localparam int HISTORY_DEPTH = 256;
  localparam int SAMPLE_SYMBOL = 128;

  // input buffer and reorder
  localparam int BUFFER_ROWS = 128;
  localparam int MAX_START_ROWS = 21;

  // scan
  localparam int TILE_SCAN_CHAINS = 2;
  localparam int TOP_CLK_SCAN_CHAINS = 4;
  localparam int TOP_REG_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = CHAINS * TILE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_REG_SCAN_CHAINS;

endpackage
