package ccf_pkg;

  // array size
  localparam int N_TILES = 12;
  localparam int TILE_ROWS = N_TILES / 4;
  localparam int BEATS = 4 * N_TILES;
  localparam int SCAN_CHAINS = 2 * N_TILES + 1;

  // widths
  localparam int SAMPLE_W = 14;
  localparam int CAL_W = 16;
  localparam int SUM_W = 20;
  localparam int RECORD_W = 46;
  localparam int BCAST_W = 136;

endpackage
