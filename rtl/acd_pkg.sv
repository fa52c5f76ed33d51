// Boxer-ACD shared sizes, formats and types

package acd_pkg;

  // sizes
  localparam int NUM_TILES = 8;
  localparam int NUM_CHAINS = 16;
  localparam int MAX_ENGINES = 4;
  localparam int MAX_HOPS = 3;
  localparam int DATA_BITS = 256;
  localparam int KEEP_BITS = 32;
  localparam int TID_BITS = 4;
  localparam int SEGMENTS = 32;
  localparam int UNITS_PER_SEGMENT = 16;
  localparam int BANKS = 4;
  localparam int BYPASS_BITS = 576;
  localparam int RING_BITS = 16;
  localparam int DESC_BITS = 128;
  localparam int CMPL_BITS = 64;
  localparam int TILE_SCAN_CHAINS = 9;
  localparam int TOP_SCAN_CHAINS = 17;

  // Receive FIFO depth in 64-byte units. The credit loop needs 2 (D - 1) >= RTT + 2.
  localparam int XBAR_FIFO_DEPTH = 10;

  // Segment order within a hop counts modulo 64, which is more than a tile can hold.
  localparam int ORDER_BITS = 6;

  // descriptor fields
  localparam int DESC_CHAIN_LSB = 0;
  localparam int DESC_COUNT_LSB = 4;
  localparam int DESC_ENGINE_LSB = 6;
  localparam int DESC_TAG_LSB = 32;

  // completion status codes
  typedef enum logic [3:0] {
    STATUS_OK = 4'd0,
    STATUS_SHORT_CHAIN = 4'd1,
    STATUS_CHAIN_BUSY = 4'd2,
    STATUS_ENGINE_REPEATED = 4'd3,
    STATUS_STREAM_FORMAT = 4'd4
  } status_t;

  // crossbar beat tag
  typedef struct packed {
    logic [NUM_TILES-1:0] dest;
    logic [3:0] chain;
    logic [1:0] hop;
    logic last;
    logic [5:0] keep_count;
    logic segment_end;
    logic [2:0] source_tile;
    logic [4:0] segment;
  } xbar_tag_t;

  localparam int XBAR_TAG_BITS = $bits(xbar_tag_t);

  // read issue from the credit unit to a producer tile
  typedef struct packed {
    logic [3:0] chain;
    logic [1:0] hop;
    logic [ORDER_BITS-1:0] order;
    logic [3:0] unit;
    logic [NUM_TILES-1:0] dest;
  } read_issue_t;

  // readable unit reported by a producer tile
  typedef struct packed {
    logic [3:0] chain;
    logic [1:0] hop;
    logic last;
    logic single;
  } unit_report_t;

  // segment drained at a consumer tile
  typedef struct packed {
    logic [2:0] source_tile;
    logic [4:0] segment;
  } segment_free_t;

  // ring flit header
  localparam int RING_OP_RESPONSE = 15;
  localparam int RING_OP_WRITE = 14;
  localparam int RING_NODE_LSB = 10;
  localparam int RING_ADDR_LSB = 2;

  typedef enum logic [1:0] {
    RING_STATUS_OK = 2'd0,
    RING_STATUS_CORE_RESET = 2'd1,
    RING_STATUS_NO_REGISTER = 2'd2
  } ring_status_t;

endpackage
