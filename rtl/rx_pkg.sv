package rx_pkg;

  localparam int LANES = 2;
  localparam int BEATS = 16 / LANES;
  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int ELEMENTS = 16;
  localparam int BLOCK_CYCLES = 4096;
  localparam int WINDOW_BLOCKS = 64;
  localparam int FE_BITS = 16 * LANES;
  localparam int PS_BITS = 21;
  localparam int PARTITIONS = 4;
  localparam int PART_CHAINS = 10;
  localparam int TOP_CHAINS = 46;

endpackage
