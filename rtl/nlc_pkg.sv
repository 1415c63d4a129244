// Boylebrook-NLC shared sizes and field layouts
package nlc_pkg;

  // terms per tile, 4 to 8, set from the first synthesis
  localparam int NUM_TERMS = 4;

  // kernel word slots, fixed at the maximum term count
  localparam int MAX_TERMS = 8;
  localparam int NUM_RINGS = 4;
  localparam int NUM_TILES = 8;
  localparam int PHASES = 8;

  // sample formats
  localparam int SAMPLE_BITS = 12;
  localparam int OUT_BITS = 14;
  localparam int COEF_BITS = 16;
  localparam int COEF_FULL_BITS = 24;
  localparam int LAG_BITS = 10;
  localparam int ACC_BITS = 24;
  localparam int STEP_BITS = 5;

  // factor sources: short lags 0..15, then rings 0..3
  localparam int SHORT_LAGS = 16;
  localparam int SOURCES = SHORT_LAGS + NUM_RINGS;
  localparam int SELECT_BITS = 5;
  localparam int FACTORS = 3;

  // window of the last 23 samples at the top
  localparam int WINDOW_SAMPLES = SHORT_LAGS - 1 + PHASES;

  // tile feed: 16 short lags and one sample from each ring
  localparam int FEED_SAMPLES = SHORT_LAGS + NUM_RINGS;
  localparam int FEED_BITS = FEED_SAMPLES * SAMPLE_BITS;

  // kernel store
  localparam int KERNEL_SETS = 64;
  localparam int KERNEL_INDEX_BITS = 6;
  localparam int KERNEL_WORD_BITS = 256;
  localparam int KERNEL_LAG_BASE = MAX_TERMS * COEF_FULL_BITS;
  localparam int KERNEL_ENABLE_BASE = KERNEL_LAG_BASE + NUM_RINGS * LAG_BITS;
  localparam int MIN_RING_LAG = 16;

  // ring SRAM pair
  localparam int RING_WORDS = 128;
  localparam int RING_ADDR_BITS = 7;
  localparam int RING_WORD_BITS = PHASES * SAMPLE_BITS;

  // scan chains, sized for eight terms per tile
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int TOP_OWN_CORE_CHAINS = 7;
  localparam int TOP_OWN_AXI_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = NUM_TILES * TILE_SCAN_CHAINS + TOP_OWN_CORE_CHAINS + TOP_OWN_AXI_CHAINS;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

endpackage
