// Mondego-EDT package

package edt_pkg;

  // sizing
  localparam int LANE_COLUMNS = 48;
  localparam int LANES = 4;
  localparam int QUADRANT_COLUMNS = LANES * LANE_COLUMNS;
  localparam int BEAT_PIXELS = 8;
  localparam int BEATS_PER_ROW = QUADRANT_COLUMNS / BEAT_PIXELS;
  localparam int LANE_BEATS = LANE_COLUMNS / BEAT_PIXELS + 2;
  localparam int LOCAL_COLUMNS = LANE_COLUMNS + 2;
  localparam int MAX_ROWS = 256;

  // field widths
  localparam int PIXEL_BITS = 12;
  localparam int GAIN_BITS = 10;
  localparam int GAIN_FRACTION_BITS = 8;
  localparam int SUM_BITS = 16;
  localparam int RECORD_SUM_BITS = 13;
  localparam int ROW_BITS = 8;
  localparam int COLUMN_BITS = 9;
  localparam int CLASS_BITS = 2;
  localparam int BEAT_BITS = $clog2(BEATS_PER_ROW + 1);
  localparam int RECORD_BITS = 32;

  // record fields
  localparam int RECORD_CLASS_LSB = 30;
  localparam int RECORD_ROW_LSB = 22;
  localparam int RECORD_COLUMN_LSB = 13;

  // framing and merge
  localparam int DEADLINE_CYCLES = BEATS_PER_ROW - 2;
  localparam int SKID_DEPTH = 4;
  localparam int RESET_RELEASE_CYCLES = 8;

  // lane pipeline and queue
  localparam int LANE_SLOT_BITS = $clog2(LANE_BEATS);
  localparam int LANE_QUEUE_DEPTH = 16;
  localparam int LANE_MARKER_DEPTH = 4;

  // register ring
  localparam int RING_BITS = 32;
  localparam int REGISTER_ADDRESS_BITS = 9;
  localparam int REGISTER_DATA_BITS = 16;
  localparam int READ_HOLD_CYCLES = 256;
  localparam logic [1:0] COMMAND_IDLE = 2'd0;
  localparam logic [1:0] COMMAND_WRITE = 2'd1;
  localparam logic [1:0] COMMAND_READ = 2'd2;
  localparam logic [1:0] COMMAND_DONE = 2'd3;
  localparam logic [15:0] MISSING_UNIT_REPLY = 16'hFFFF;

  // lane register map
  localparam logic [8:0] LANE_OFFSET_BASE = 9'h000;
  localparam logic [8:0] LANE_GAIN_BASE = 9'h080;
  localparam logic [8:0] LANE_PIXEL_THRESHOLD = 9'h100;
  localparam logic [8:0] LANE_CLASS2_THRESHOLD = 9'h101;
  localparam logic [8:0] LANE_CANDIDATES_FOUND = 9'h110;
  localparam logic [8:0] LANE_CANDIDATES_DROPPED = 9'h111;
  localparam logic [8:0] LANE_FRAMING_ERRORS = 9'h112;
  localparam logic [8:0] LANE_OVERRUN_BEATS = 9'h113;

  // tile register map
  localparam logic [8:0] TILE_MATCH_ENABLE = 9'h000;
  localparam logic [8:0] TILE_EVENTS_SENT = 9'h010;
  localparam logic [8:0] TILE_EVENTS_REJECTED = 9'h011;
  localparam logic [8:0] TILE_EVENTS_DROPPED = 9'h012;
  localparam logic [8:0] TILE_FRAMING_ERRORS = 9'h013;

  // history banks
  localparam int HISTORY_SLOTS = 3;
  localparam int HISTORY_ADDRESS_BITS = 9;

endpackage
