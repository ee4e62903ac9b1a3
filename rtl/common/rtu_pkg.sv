// Muscovite-RTU shared constants
package rtu_pkg;

  // Child testers per tile and the packet period in steps
  localparam int CHILD_TESTERS = 4;
  localparam int PACKET_PERIOD = (8 + CHILD_TESTERS - 1) / CHILD_TESTERS;

  // Lanes, rays and slots
  localparam int LANES = 8;
  localparam int ENTRIES = 64;
  localparam int ENTRY_BITS = 6;
  localparam int SLOT_BITS = 9;
  localparam int NODE_BITS = 23;

  // Node cache and miss handling
  localparam int CACHE_SETS = 256;
  localparam int MISS_ENTRIES = 4;
  localparam int QUEUE_PLACES = 16 + MISS_ENTRIES;

  // Stack
  localparam int STACK_FRAMES = 4;

  // Top to tile timing, in steps (cycles with stall low)
  localparam int BEAT_LEAD = 2;
  localparam int TILE_LATENCY = 9 + 2 * ((4 + CHILD_TESTERS - 1) / CHILD_TESTERS);

  // Ray write channel completion, in cycles after the last word is presented
  localparam int ROW_WRITE_CYCLES = 3;
  localparam int TMAX_WRITE_CYCLES = 6;

  // Traversal step bound, node cache read to frames written
  localparam int STEP_BOUND = 18;

  // Done status codes
  localparam logic [1:0] DONE_FINISHED = 2'd0;
  localparam logic [1:0] DONE_OVERFLOW = 2'd1;
  localparam logic [1:0] DONE_ENDED = 2'd2;

  // Identification
  localparam logic [15:0] ID_CODE = 16'h5254;
  localparam logic [7:0] ID_VERSION = 8'h01;

endpackage
