// Sizes and field positions shared by the slice and the top.
package dpx_pkg;

  // TRACKER
  localparam int TRACKER_ENTRIES = 16;
  localparam int TAG_BITS = 5;

  // STORES
  localparam int SLICES = 4;
  localparam int SLOTS = 64;
  localparam int PAIRS = 256;
  localparam int TEMPLATES = 8;
  localparam int CONTAINERS = 32;
  localparam int MAX_PAYLOAD = 9216;

  // QUEUE DEPTHS
  localparam int TM_ENQ_CREDITS = 8;
  localparam int TM_DEQ_DEPTH = 8;
  localparam int ENQ_QUEUE_DEPTH = 4;
  localparam int ALLOC_QUEUE_DEPTH = 4;
  localparam int POINTER_QUEUE_DEPTH = 4;

  // SCAN
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 20;

  // COMMAND KINDS
  localparam logic [1:0] CMD_START = 2'd0;
  localparam logic [1:0] CMD_RESUME = 2'd1;
  localparam logic [1:0] CMD_DISCARD = 2'd2;
  localparam logic [1:0] CMD_TEMPLATE = 2'd3;

  // DESCRIPTOR FIELDS
  localparam int DESC_OWNER = 0;
  localparam int DESC_SLOT = 2;
  localparam int DESC_PAIR = 8;
  localparam int DESC_BANK = 16;
  localparam int DESC_LENGTH = 17;
  localparam int ENQ_STRIP = 31;
  localparam int ENQ_ERROR = 38;
  localparam int DEQ_TEMPLATE = 31;
  localparam int DEQ_DISCARD = 34;
  localparam int DEQ_REWRITE = 40;
  localparam int REWRITE_BITS = 22;

endpackage
