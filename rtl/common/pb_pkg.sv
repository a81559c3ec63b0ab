// Packet buffer constants

package pb_pkg;

  // Cell and address widths
  localparam int DATA_W = 256;
  localparam int TAG_W = 22;
  localparam int ADDR_W = 11;
  localparam int ROW_W = 8;
  localparam int GROUPS = 4;
  localparam int LANES = 2;

  // SEC-DED (288, 278) over data and tag
  localparam int MESSAGE_W = DATA_W + TAG_W;
  localparam int CHECK_W = 10;
  localparam int CODE_W = MESSAGE_W + CHECK_W;
  localparam int CODE_INDEX_W = 9;

  // Write path
  localparam int COLLISION_FIFO_DEPTH = 6;
  localparam int WRITE_W = DATA_W + TAG_W + 1 + ROW_W;

  // Read path
  localparam int READ_QUEUE_DEPTH = 4;
  localparam int SLOT_W = 6;
  localparam int RETURN_SLOTS = 64;
  localparam int LANE_SLOT_LIMIT = 48;
  localparam int SEQ_W = 6;
  localparam int RETURN_W = DATA_W + TAG_W + 2 + ADDR_W;
  localparam int LEVEL_W = 7;

  // Scan chains per level
  localparam int GROUP_SCAN_CHAINS = 4;
  localparam int REORDER_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = GROUPS * GROUP_SCAN_CHAINS + REORDER_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
