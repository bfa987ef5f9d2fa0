module lane_walker import lane_pkg::*; (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [1:0]           slot_ready,
  input  wire                 walker_allowed,
  input  wire                 issue_room,
  input  wire                 replay_load,
  input  wire                 replay_slot,
  input  wire                 hit,
  input  wire [23:0]          record_node,
  input  wire [47:0]          record_center,
  input  wire [15:0]          record_mass,
  input  wire [15:0]          record_threshold,
  input  wire [23:0]          record_first_child,
  input  wire [2:0]           record_child_count,
  input  wire                 record_leaf,
  input  wire [47:0]          top_next,
  input  wire [47:0]          top_following,
  input  wire [5:0]           top_remaining,
  input  wire [47:0]          below_next,
  input  wire [11:0]          stack_count,
  input  wire                 any_open,
  output wire                 read_enable,
  output reg  [23:0]          address,
  output wire                 walker_load,
  output wire                 walker_busy,
  output wire                 walker_at_tag,
  output reg                  operand_slot,
  output reg  [BEAT_BITS-1:0] operand_beat,
  output reg                  compare_valid,
  output reg  [BEAT_BITS-1:0] compare_beat,
  output reg  [15:0]          compare_threshold,
  output wire                 miss,
  output wire                 miss_slot,
  output wire [2:0]           miss_count,
  output wire                 select_valid,
  output wire                 select_slot,
  output wire                 visit_valid,
  output wire                 visit_slot,
  output wire                 visit_end,
  output wire                 visit_overflow,
  output wire                 visit_leaf,
  output wire [23:0]          visit_node,
  output wire [47:0]          visit_center,
  output wire [15:0]          visit_mass,
  output wire [1:0]           stack_update,
  output wire                 push,
  output wire                 pop,
  output wire [23:0]          child_first,
  output wire [2:0]           child_count
);

  // tokens of the nodes in stages H (0) to M (STAGE_M)
  reg  [STAGES-1:0] token_valid;
  reg  [STAGES-1:0] token_replay;
  reg  [STAGES-1:0] token_slot;
  reg  [STAGES-1:0] token_bank;
  reg  [STAGES-1:0] next_valid;
  reg  [STAGES-1:0] next_replay;
  reg  [STAGES-1:0] next_slot;
  reg  [STAGES-1:0] next_bank;
  wire [STAGES-1:0] kill;

  reg         walker_in_read;
  reg         address_valid;
  reg         address_slot;
  reg         write_pointer;
  wire        issue;
  wire        capture;

  // node context, two banks because at most two tested nodes are past H
  reg  [115:0] context_bank0;
  reg  [115:0] context_bank1;
  reg  [15:0]  threshold_bank0;
  reg  [15:0]  threshold_bank1;
  wire [115:0] context_in;
  wire [115:0] visit_context;
  wire         bank0_clk;
  wire         bank1_clk;
  wire [BEAT_BITS-1:0] operand_number [0:STAGES-1];
  wire [BEAT_BITS-1:0] compare_number [0:STAGES-1];

  reg                 compare_valid_next;
  reg [BEAT_BITS-1:0] compare_beat_next;
  reg [15:0]          compare_threshold_next;

  wire        other_slot;
  wire        other_ready;
  wire [2:0]  visit_remaining;
  wire [5:0]  visit_count;
  wire        stack_full;
  wire        stack_single;
  wire        overflow_case;
  wire        end_case;
  wire        continue_walk;
  wire [23:0] continue_next;
  wire        visit_load;
  wire        idle_load;
  wire        idle_slot;
  wire        miss_ready;

  integer stage;

  // a replay takes stage H, and walker nodes that would still share a beat with it are dropped
  genvar position;
  generate
    for (position = 0; position < STAGES; position = position + 1) begin : kills
      if (position <= BEATS - 2) begin : dropped
        assign kill[position] = replay_load & ~token_replay[position];
      end else begin : kept
        assign kill[position] = 1'b0;
      end
    end
  endgenerate

  assign walker_load = walker_in_read & ~replay_load;
  assign capture = token_valid[0] & (token_replay[0] | hit) & ~kill[0];
  assign miss = token_valid[0] & ~token_replay[0] & ~hit & ~replay_load;
  assign miss_slot = address_slot;
  assign miss_count = address_slot ? top_remaining[5:3] : top_remaining[2:0];

  always @(*) begin
    next_valid[0] = replay_load | walker_load;
    next_replay[0] = replay_load;
    next_slot[0] = replay_load ? replay_slot : address_slot;
    next_bank[0] = 1'b0;
    next_valid[1] = capture;
    next_replay[1] = token_replay[0];
    next_slot[1] = token_slot[0];
    next_bank[1] = write_pointer;
    for (stage = 2; stage < STAGES; stage = stage + 1) begin
      next_valid[stage] = token_valid[stage-1] & ~kill[stage-1];
      next_replay[stage] = token_replay[stage-1];
      next_slot[stage] = token_slot[stage-1];
      next_bank[stage] = token_bank[stage-1];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= {STAGES{1'b0}};
      token_replay <= {STAGES{1'b0}};
      token_slot <= {STAGES{1'b0}};
      token_bank <= {STAGES{1'b0}};
      write_pointer <= 1'b0;
    end else begin
      token_valid <= next_valid;
      token_replay <= next_replay;
      token_slot <= next_slot;
      token_bank <= next_bank;
      if (capture)
        write_pointer <= ~write_pointer;
    end
  end

  // node context
  assign context_in = {record_node, record_leaf, record_child_count, record_first_child,
                       record_mass, record_center};

  wfe_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      ((capture & ~write_pointer) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  wfe_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      ((capture & write_pointer) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  always @(posedge bank0_clk) begin
    context_bank0 <= context_in;
    threshold_bank0 <= record_threshold;
  end

  always @(posedge bank1_clk) begin
    context_bank1 <= context_in;
    threshold_bank1 <= record_threshold;
  end

  // beat controls for the test array
  generate
    for (position = 0; position < STAGES; position = position + 1) begin : numbers
      localparam integer OPERAND_BEAT = position;
      localparam integer COMPARE_BEAT = position + BEATS - 2;

      assign operand_number[position] = OPERAND_BEAT[BEAT_BITS-1:0];
      assign compare_number[position] = COMPARE_BEAT[BEAT_BITS-1:0];
    end
  endgenerate

  // the operand for next cycle's deltas; a new record outranks the node
  // already in stage H, which is dropped or leaves the deltas
  always @(*) begin
    operand_slot = 1'b0;
    operand_beat = {BEAT_BITS{1'b0}};
    for (stage = BEATS - 2; stage >= 0; stage = stage - 1) begin
      if (token_valid[stage]) begin
        operand_slot = token_slot[stage];
        operand_beat = operand_number[stage + 1];
      end
    end
    if (next_valid[0]) begin
      operand_slot = next_slot[0];
      operand_beat = {BEAT_BITS{1'b0}};
    end
  end

  always @(*) begin
    compare_valid_next = 1'b0;
    compare_beat_next = compare_beat;
    compare_threshold_next = compare_threshold;
    for (stage = 2; stage < BEATS + 2; stage = stage + 1) begin
      if (next_valid[stage]) begin
        compare_valid_next = 1'b1;
        compare_beat_next = compare_number[stage];
        compare_threshold_next = next_bank[stage] ? threshold_bank1 : threshold_bank0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_beat <= {BEAT_BITS{1'b0}};
      compare_threshold <= 16'd0;
    end else begin
      compare_valid <= compare_valid_next;
      compare_beat <= compare_beat_next;
      compare_threshold <= compare_threshold_next;
    end
  end

  // stage M
  assign visit_valid = token_valid[STAGE_M];
  assign visit_slot = token_slot[STAGE_M];
  assign visit_context = token_bank[STAGE_M] ? context_bank1 : context_bank0;
  assign visit_center = visit_context[47:0];
  assign visit_mass = visit_context[63:48];
  assign child_first = visit_context[87:64];
  assign child_count = visit_context[90:88];
  assign visit_leaf = visit_context[91];
  assign visit_node = visit_context[115:92];

  assign visit_remaining = visit_slot ? top_remaining[5:3] : top_remaining[2:0];
  assign visit_count = visit_slot ? stack_count[11:6] : stack_count[5:0];
  assign stack_full = (visit_count == 6'd32);
  assign stack_single = (visit_count == 6'd1);

  assign push = any_open & ~visit_leaf;
  assign pop = (visit_remaining == 3'd0);
  assign overflow_case = push & ~pop & stack_full;
  assign end_case = pop & ~push & stack_single;
  assign continue_walk = ~overflow_case & ~end_case;
  assign visit_overflow = visit_valid & overflow_case;
  assign visit_end = visit_valid & end_case;

  assign stack_update[0] = visit_valid & ~visit_slot & ~overflow_case;
  assign stack_update[1] = visit_valid & visit_slot & ~overflow_case;

  // next node of the visited slot
  assign continue_next = push ? child_first
                       : pop ? (visit_slot ? below_next[47:24] : below_next[23:0])
                       : (visit_slot ? top_following[47:24] : top_following[23:0]);

  // next-node address; ready slots take turns one visit each
  assign other_slot = ~visit_slot;
  assign other_ready = slot_ready[other_slot];
  assign visit_load = visit_valid & (~token_replay[STAGE_M] | ~address_valid);
  assign miss_ready = slot_ready[~address_slot];
  assign idle_load = ~address_valid & (|slot_ready);
  assign idle_slot = (&slot_ready) ? ~address_slot : slot_ready[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_slot <= 1'b0;
      address <= 24'd0;
    end else if (visit_load) begin
      address_valid <= other_ready | continue_walk;
      address_slot <= other_ready ? other_slot : visit_slot;
      address <= other_ready ? (other_slot ? top_next[47:24] : top_next[23:0]) : continue_next;
    end else if (miss) begin
      address_valid <= miss_ready;
      address_slot <= ~address_slot;
      address <= address_slot ? top_next[23:0] : top_next[47:24];
    end else if (idle_load) begin
      address_valid <= 1'b1;
      address_slot <= idle_slot;
      address <= idle_slot ? top_next[47:24] : top_next[23:0];
    end
  end

  assign select_valid = visit_load ? (other_ready | continue_walk)
                      : miss ? miss_ready
                      : idle_load;
  assign select_slot = visit_load ? (other_ready ? other_slot : visit_slot)
                     : miss ? ~address_slot
                     : idle_slot;

  // read issue at stage A
  assign walker_busy = walker_in_read | (|(token_valid & ~token_replay));
  assign walker_at_tag = token_valid[0] & ~token_replay[0];
  assign issue = address_valid & ~walker_busy & walker_allowed & issue_room;
  assign read_enable = issue;

  always @(posedge clk) begin
    if (!rst_n)
      walker_in_read <= 1'b0;
    else
      walker_in_read <= issue;
  end

endmodule
