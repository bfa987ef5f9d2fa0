package lane_pkg;

  // opening-test units, 8 or 4
  localparam int OTU_COUNT = 8;

  // beats a node takes in the test array
  localparam int BEATS = 16 / OTU_COUNT;
  localparam int BEAT_BITS = (BEATS > 2) ? 2 : 1;

  // token stages from H (0) to M
  localparam int STAGE_M = BEATS + 2;
  localparam int STAGES = BEATS + 3;

  // replays enter stage H at least BEATS cycles apart
  localparam int SPACING_BITS = (BEATS > 2) ? 2 : 1;

  // slot states
  localparam [2:0] SLOT_FREE = 3'd0;
  localparam [2:0] SLOT_LOAD = 3'd1;
  localparam [2:0] SLOT_READY = 3'd2;
  localparam [2:0] SLOT_WALK = 3'd3;
  localparam [2:0] SLOT_PARK = 3'd4;
  localparam [2:0] SLOT_REPLAY = 3'd5;
  localparam [2:0] SLOT_END = 3'd6;

  // fill word kinds
  localparam [1:0] FILL_RECORD = 2'd0;
  localparam [1:0] FILL_HEADER = 2'd1;
  localparam [1:0] FILL_MEMBER = 2'd2;
  localparam [1:0] FILL_INVALIDATE = 2'd3;

  // interaction-list entry kinds
  localparam [1:0] ENTRY_NODE = 2'd0;
  localparam [1:0] ENTRY_LEAF = 2'd1;
  localparam [1:0] ENTRY_END = 2'd2;
  localparam [1:0] ENTRY_ERROR = 2'd3;

endpackage
