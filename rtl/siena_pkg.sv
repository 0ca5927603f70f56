package siena_pkg;

  // engine count, set at trial synthesis (12 to 20)
  localparam int ENGINES = 12;

  // symbol and code
  localparam int CHIPS = 508;
  localparam int CODE_LENGTH = 127;
  localparam int LANES = 5;
  localparam int SLICES = 4;
  localparam int SLICE_LAGS = 127;

  // coarse schedule
  localparam int PASSES = (SLICE_LAGS + ENGINES - 1) / ENGINES;
  localparam int BLOCK_SYMBOLS = PASSES + 1;
  localparam int PASS_WORDS = 102;

  // fine schedule
  localparam int FINE_WORDS = 4877;
  localparam int FINE_WINDOWS = 48;
  localparam int HISTORY_WORDS = 6144;

  // widths
  localparam int SAMPLE_BITS = 6;
  localparam int LANE_BITS = 12;
  localparam int ENGINE_BITS = 20;

  // slice commands
  localparam logic [2:0] CMD_COARSE_BLOCK = 3'd1;
  localparam logic [2:0] CMD_PEAK = 3'd2;
  localparam logic [2:0] CMD_SET_PEAK = 3'd3;
  localparam logic [2:0] CMD_SEARCH = 3'd4;
  localparam logic [2:0] CMD_FINE_FIRST = 3'd5;
  localparam logic [2:0] CMD_FINE_NEXT = 3'd6;

  // slice configuration addresses
  localparam logic [7:0] CFG_CODE = 8'h00;
  localparam logic [7:0] CFG_WINDOW = 8'h08;
  localparam logic [7:0] CFG_RATIO = 8'h09;
  localparam logic [7:0] CFG_DRIFT_CENTRE = 8'h0A;
  localparam logic [7:0] CFG_DRIFT_SPACING = 8'h0B;

  // lag reported when a slice has no candidate
  localparam logic [8:0] NO_LAG = 9'd511;

endpackage
