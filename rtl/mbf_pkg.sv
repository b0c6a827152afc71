// Sizes shared by the partition and the top
package mbf_pkg;

  // sizing parameter: element columns per partition (4 to 8, even)
  localparam int COLS = 8;

  // element array of one partition
  localparam int ROWS = 6;
  localparam int TILE_COLS = COLS / 2;
  localparam int TILE_ROWS = 2;
  localparam int TILES = TILE_COLS * TILE_ROWS;
  localparam int TILE_ELEMS = 6;

  // one sample period is COLS cycles
  localparam int PERIOD = COLS;

  // data widths
  localparam int SAMPLE_W = 10;
  localparam int SUM_W = 14;
  localparam int TILE_W = TILE_ELEMS * SAMPLE_W;
  localparam int WORD_W = 64;

  // delay line
  localparam int BANKS = TILE_COLS;
  localparam int DEPTH = 128;
  localparam int DELAY_W = 7;
  localparam int FINE_W = 4;
  localparam int FINE_MAX = 12;
  localparam int GAIN_W = 4;
  localparam int ROUTE_W = 2;

  // tile fields of a record word
  localparam int TILE_CFG_W = 52;
  localparam int CFG_ADDR_W = 4;
  localparam int CFG_CTRL_ADDR = TILES;

  // die level
  localparam int PARTS = 4;
  localparam int ENDS_PER_PART = ROWS + COLS;
  localparam int BUS_ENDS = PARTS * ENDS_PER_PART;
  localparam int CHANNELS = 4 * COLS;
  localparam int CH_PER_SLOT = 4;
  localparam int SELECT_W = 6;
  localparam int EVENTS = 32;
  localparam int EVENT_W = 5;
  localparam int RECORD_WORDS = 32;
  localparam int SCAN_CHAINS = 6;

  // route codes
  localparam logic [ROUTE_W-1:0] ROUTE_ROW = 2'd1;
  localparam logic [ROUTE_W-1:0] ROUTE_COL = 2'd2;

endpackage
