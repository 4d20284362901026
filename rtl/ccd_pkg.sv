package ccd_pkg;

  localparam int LANES = 2;
  localparam int TILE_LINES = 64;
  localparam int TILE_PIXELS = 32;
  localparam int GROUPS = TILE_PIXELS / LANES;
  localparam int LINE_SLOTS = TILE_LINES + 2;
  localparam int BEATS_PER_TILE = TILE_LINES * TILE_PIXELS / 4;

  localparam int KNOT_BITS = 64;
  localparam int OFFSET_BITS = 16;
  localparam int SCORE_BITS = 17;

  localparam int FIFO_BEATS = 16;

  localparam int TAG_SLOT = 34;
  localparam int TAG_GROUP = 1;

  localparam logic [3:0] AMP_SHIFT_RESET = 4'd6;
  localparam logic [15:0] SCORE_MIN_RESET = 16'h4000;
  localparam logic [6:0] TILES_PER_ROW_RESET = 7'd64;

  localparam int EVENT_BITS = 5;
  localparam int EVENT_NEW_FRAMING = 0;
  localparam int EVENT_REF_FRAMING = 1;
  localparam int EVENT_PRIOR_CLAMPED = 2;
  localparam int EVENT_KNOT_FALLBACK = 3;
  localparam int EVENT_TILE_DONE = 4;

endpackage
