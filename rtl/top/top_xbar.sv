module top_xbar (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         record_valid,
  input  wire [127:0] record_data,
  input  wire [7:0]   record_index,
  input  wire [3:0]   record_lanes,
  input  wire [7:0]   record_slots,

  input  wire         replay_valid,
  input  wire [127:0] replay_data,
  input  wire [7:0]   replay_index,
  input  wire [2:0]   replay_slot,

  input  wire         word_valid,
  input  wire [1:0]   word_kind,
  input  wire [2:0]   word_slot,
  input  wire [7:0]   word_index,
  input  wire [127:0] word_data,
  output wire         word_grant,

  input  wire         invalidate_valid,
  output wire         invalidate_grant,

  output wire [3:0]   fill_valid,
  output wire [7:0]   fill_kind,
  output wire [7:0]   fill_slots,
  output wire [31:0]  fill_index,
  output wire [511:0] fill_data,

  input  wire [3:0]   evt_valid,
  input  wire [3:0]   evt_kind,
  input  wire [3:0]   evt_slot,
  input  wire [95:0]  evt_node,
  input  wire [11:0]  evt_count,
  input  wire [7:0]   event_take,
  output wire [7:0]   event_valid,
  output wire [191:0] event_node,
  output wire [23:0]  event_count,
  output wire [7:0]   event_done,

  input  wire [7:0]   slot_free,
  output wire [7:0]   slot_free_seen,
  input  wire [3:0]   cnt_visit,
  input  wire [3:0]   cnt_miss,
  input  wire [3:0]   cnt_entry,
  input  wire [3:0]   cnt_group,
  input  wire [3:0]   cnt_credit_error,
  input  wire [3:0]   cnt_overflow,
  output wire [23:0]  count_pulses,

  input  wire [3:0]   il_depth,
  output wire [15:0]  cfg_il_depth
);

  // source priority: record, replay, descriptor word, invalidate
  assign word_grant = word_valid & !record_valid & !replay_valid;
  assign invalidate_grant = invalidate_valid & !record_valid & !replay_valid & !word_valid;

  reg [3:0]   bus_lanes;
  reg [7:0]   bus_slots;
  reg [1:0]   bus_kind;
  reg [7:0]   bus_index;
  reg [127:0] bus_data;

  always @(*) begin
    bus_lanes = 4'd0;
    bus_slots = 8'd0;
    bus_kind = 2'd0;
    bus_index = 8'd0;
    bus_data = 128'd0;
    if (record_valid) begin
      bus_lanes = record_lanes;
      bus_slots = record_slots;
      bus_index = record_index;
      bus_data = record_data;
    end else if (replay_valid) begin
      bus_lanes[replay_slot[2:1]] = 1'b1;
      bus_slots[replay_slot] = 1'b1;
      bus_index = replay_index;
      bus_data = replay_data;
    end else if (word_valid) begin
      bus_lanes[word_slot[2:1]] = 1'b1;
      bus_slots[word_slot] = 1'b1;
      bus_kind = word_kind;
      bus_index = word_index;
      bus_data = word_data;
    end else if (invalidate_valid) begin
      bus_lanes = 4'b1111;
      bus_kind = 2'd3;
    end
  end

  // one register set beside each lane
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      top_lane_port u_port (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .word_valid       (bus_lanes[lane]),
        .word_kind        (bus_kind),
        .word_slots       (bus_slots[2*lane+1:2*lane]),
        .word_index       (bus_index),
        .word_data        (bus_data),
        .fill_valid       (fill_valid[lane]),
        .fill_kind        (fill_kind[2*lane+1:2*lane]),
        .fill_slots       (fill_slots[2*lane+1:2*lane]),
        .fill_index       (fill_index[8*lane+7:8*lane]),
        .fill_data        (fill_data[128*lane+127:128*lane]),
        .evt_valid        (evt_valid[lane]),
        .evt_kind         (evt_kind[lane]),
        .evt_slot         (evt_slot[lane]),
        .evt_node         (evt_node[24*lane+23:24*lane]),
        .evt_count        (evt_count[3*lane+2:3*lane]),
        .event_take       (event_take[2*lane+1:2*lane]),
        .event_valid      (event_valid[2*lane+1:2*lane]),
        .event_node       (event_node[48*lane+47:48*lane]),
        .event_count      (event_count[6*lane+5:6*lane]),
        .event_done       (event_done[2*lane+1:2*lane]),
        .slot_free        (slot_free[2*lane+1:2*lane]),
        .slot_free_seen   (slot_free_seen[2*lane+1:2*lane]),
        .cnt_visit        (cnt_visit[lane]),
        .cnt_miss         (cnt_miss[lane]),
        .cnt_entry        (cnt_entry[lane]),
        .cnt_group        (cnt_group[lane]),
        .cnt_credit_error (cnt_credit_error[lane]),
        .cnt_overflow     (cnt_overflow[lane]),
        .count_pulses     (count_pulses[6*lane+5:6*lane]),
        .il_depth         (il_depth),
        .cfg_il_depth     (cfg_il_depth[4*lane+3:4*lane])
      );
    end
  endgenerate

endmodule
