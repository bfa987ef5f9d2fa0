module lane_ctrl import lane_pkg::*; (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  cfg_il_depth,
  input  wire [1:0]  header_write,
  input  wire [1:0]  start,
  input  wire [1:0]  replay_accept,
  input  wire        select_valid,
  input  wire        select_slot,
  input  wire        miss,
  input  wire        miss_slot,
  input  wire [23:0] miss_node,
  input  wire [2:0]  miss_count,
  input  wire        visit_valid,
  input  wire        visit_slot,
  input  wire        visit_end,
  input  wire        visit_overflow,
  input  wire        walker_busy,
  input  wire        walker_at_tag,
  input  wire [2:0]  queue_count,
  input  wire        sent,
  input  wire        credit_drop,
  output wire [1:0]  slot_ready,
  output wire [1:0]  parked,
  output wire        issue_room,
  output wire        end_write,
  output wire        end_slot,
  output wire        end_error,
  output reg  [3:0]  depth,
  output reg         evt_valid,
  output reg         evt_kind,
  output reg         evt_slot,
  output reg  [23:0] evt_node,
  output reg  [2:0]  evt_count,
  output reg  [1:0]  slot_free,
  output reg         cnt_visit,
  output reg         cnt_miss,
  output reg         cnt_entry,
  output reg         cnt_group,
  output reg         cnt_credit_error,
  output reg         cnt_overflow
);

  reg  [2:0] state [0:1];
  reg  [2:0] state_next [0:1];
  reg  [1:0] error;
  wire [1:0] waiting;
  wire [1:0] ending;
  wire [3:0] reserve;
  wire [3:0] end_need;
  wire [3:0] issue_need;

  // slot states
  integer slot;

  always @(*) begin
    for (slot = 0; slot < 2; slot = slot + 1) begin
      state_next[slot] = state[slot];
      case (state[slot])
        SLOT_FREE:
          if (header_write[slot])
            state_next[slot] = SLOT_LOAD;
        SLOT_LOAD:
          if (start[slot])
            state_next[slot] = SLOT_READY;
        SLOT_READY:
          if (select_valid & (select_slot == slot[0]))
            state_next[slot] = SLOT_WALK;
        SLOT_WALK:
          if (miss & (miss_slot == slot[0]))
            state_next[slot] = SLOT_PARK;
          else if (visit_valid & (visit_slot == slot[0]))
            state_next[slot] = (visit_end | visit_overflow) ? SLOT_END
                             : (select_valid & (select_slot == slot[0])) ? SLOT_WALK
                             : SLOT_READY;
        SLOT_PARK:
          if (replay_accept[slot])
            state_next[slot] = SLOT_REPLAY;
        SLOT_REPLAY:
          if (visit_valid & (visit_slot == slot[0]))
            state_next[slot] = (visit_end | visit_overflow) ? SLOT_END
                             : (select_valid & (select_slot == slot[0])) ? SLOT_WALK
                             : SLOT_READY;
        SLOT_END:
          if (end_write & (end_slot == slot[0]))
            state_next[slot] = SLOT_FREE;
        default:
          state_next[slot] = SLOT_FREE;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state[0] <= SLOT_FREE;
      state[1] <= SLOT_FREE;
      error <= 2'b00;
      slot_free <= 2'b11;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      slot_free[0] <= (state_next[0] == SLOT_FREE);
      slot_free[1] <= (state_next[1] == SLOT_FREE);
      if (visit_valid)
        error[visit_slot] <= visit_overflow;
    end
  end

  assign slot_ready[0] = (state[0] == SLOT_READY);
  assign slot_ready[1] = (state[1] == SLOT_READY);
  assign parked[0] = (state[0] == SLOT_PARK);
  assign parked[1] = (state[1] == SLOT_PARK);
  assign waiting[0] = parked[0] | (state[0] == SLOT_REPLAY);
  assign waiting[1] = parked[1] | (state[1] == SLOT_REPLAY);
  assign ending[0] = (state[0] == SLOT_END);
  assign ending[1] = (state[1] == SLOT_END);

  // two queue entries held for each visit in flight and each parked slot
  assign reserve = {2'b00, waiting[0], 1'b0} + {2'b00, waiting[1], 1'b0} + {2'b00, walker_busy, 1'b0};
  assign end_need = {1'b0, queue_count} + reserve + 4'd1;
  assign end_write = (|ending) & ~visit_valid & ~walker_at_tag & (end_need <= 4'd4);
  assign end_slot = ~ending[0];
  assign end_error = end_slot ? error[1] : error[0];
  assign issue_need = {1'b0, queue_count} + reserve + {3'd0, end_write} + 4'd2;
  assign issue_room = (issue_need <= 4'd4);

  // a miss comes only with the walker at stage H, so it never meets a done event
  always @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_kind <= 1'b0;
      evt_slot <= 1'b0;
      evt_node <= 24'd0;
      evt_count <= 3'd0;
    end else begin
      evt_valid <= miss | end_write;
      evt_kind <= ~miss & end_write;
      evt_slot <= miss ? miss_slot : (end_write & end_slot);
      evt_node <= miss ? miss_node : 24'd0;
      evt_count <= miss ? miss_count : 3'd0;
    end
  end

  // counter pulses and configuration
  always @(posedge clk) begin
    if (!rst_n) begin
      cnt_visit <= 1'b0;
      cnt_miss <= 1'b0;
      cnt_entry <= 1'b0;
      cnt_group <= 1'b0;
      cnt_credit_error <= 1'b0;
      cnt_overflow <= 1'b0;
      depth <= 4'd0;
    end else begin
      cnt_visit <= visit_valid;
      cnt_miss <= miss;
      cnt_entry <= sent;
      cnt_group <= end_write;
      cnt_credit_error <= credit_drop;
      cnt_overflow <= visit_overflow;
      depth <= cfg_il_depth;
    end
  end

endmodule
