package egt_pkg;

  // tile count and columns
  localparam int TILES = 8;
  localparam int COLUMNS = 4;

  // hit word
  localparam int PAD_W = 10;
  localparam int TIME_W = 12;
  localparam int AMP_W = 14;
  localparam int HIT_W = PAD_W + TIME_W + AMP_W;

  // cluster word and table word
  localparam int REGION_W = 8;
  localparam int CLUSTER_ID_W = 16;
  localparam int CLUSTER_W = 40;
  localparam int TABLE_W = 32;
  localparam int VERTEX_W = 16;

  // cuts
  localparam int CUT_W = 8;

  // cluster as passed to the tile: region, id, pad window, expected time, cuts
  localparam int TILE_CLUSTER_W = REGION_W + CLUSTER_ID_W + 2 * PAD_W + TIME_W + 2 * CUT_W;

  // window entries beyond the compared depth, for the writes until the last sums read
  localparam int WINDOW_GUARD = 7;

  // seed of a group: found, pad, distance, early
  localparam int SEED_W = 1 + PAD_W + CUT_W + 1;

  // tile result: tagged, matched, region, id, weighted difference, seed pad, merged count
  localparam int COUNT_W = 6;
  localparam int RESULT_W = 2 + REGION_W + CLUSTER_ID_W + TIME_W + PAD_W + COUNT_W;

  // result of a group: found, passed, negative, magnitude, seed pad, merged count
  localparam int GROUP_RESULT_W = 3 + CUT_W + PAD_W + COUNT_W;

  // tag word
  localparam int TAG_W = 64;

  // tag stream credits and FIFO
  localparam int CREDITS_PER_TILE = 11;
  localparam int TAG_FIFO_DEPTH = 2 * CREDITS_PER_TILE;

  // scan
  localparam int SCAN_CHANNELS = 36;
  localparam int TILE_SCAN_SEGMENTS = 9;

  // pass-through bus
  localparam int BUS_W = 288;

  // AXI4-Lite
  localparam int AXI_ADDR_W = 18;
  localparam int AXI_DATA_W = 32;

  // SRAMs
  localparam int SRAM_ADDR_W = 8;
  localparam int LANE_SRAM_W = 64;
  localparam int TABLE_SRAM_W = 32;
  localparam int SRAMS = TILES + COLUMNS;

endpackage
