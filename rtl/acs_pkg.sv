package acs_pkg;

  // lags per channel: 384, 448 or 512
  localparam int LAGS = 512;

  localparam int PAIRS = LAGS / 8;
  localparam int LANES = LAGS / 4;
  localparam int ENGINES = LAGS / 32;
  localparam int REPLAY_LAGS = LAGS / 4;
  localparam int FRAME_PAIRS = LAGS / 2;
  localparam int REPLAYS = 4;

  localparam int SAMPLE_BITS = 4;
  localparam int PRODUCT_BITS = 8;
  localparam int PARTIAL_BITS = 14;
  localparam int SUM_BITS = 32;

  localparam int BLOCK_SAMPLES = 2048;
  localparam int BLOCK_WORDS = 128;
  localparam int WORD_SAMPLES = 16;
  localparam int LANE_BLOCK_WORDS = 1024;
  localparam int WINDOW = 64;
  localparam int WINDOWS = BLOCK_SAMPLES / WINDOW;

  // a held marker is dropped after the other lane discards this many words
  localparam int MARKER_HOLD_WORDS = 24;

  localparam int CHAIN_LENGTH = 3 * PAIRS - 1;
  localparam int PRIME_START = BLOCK_SAMPLES - CHAIN_LENGTH;

  localparam int PAIR_BITS = $clog2(FRAME_PAIRS);
  localparam int CHANNELS = 4;
  localparam int INTEGRATION_BITS = 14;
  localparam logic [15:0] FRAME_SYNC = 16'hA5C3;
  localparam logic [31:0] BLOCK_ID = 32'h4143_5301;

endpackage
