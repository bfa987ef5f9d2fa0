module wfe_lane import lane_pkg::*; (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         fill_valid,
  input  wire [1:0]   fill_kind,
  input  wire [1:0]   fill_slots,
  input  wire [7:0]   fill_index,
  input  wire [127:0] fill_data,
  output wire         evt_valid,
  output wire         evt_kind,
  output wire         evt_slot,
  output wire [23:0]  evt_node,
  output wire [2:0]   evt_count,
  output wire [1:0]   slot_free,
  input  wire [3:0]   cfg_il_depth,
  output wire         cnt_visit,
  output wire         cnt_miss,
  output wire         cnt_entry,
  output wire         cnt_group,
  output wire         cnt_credit_error,
  output wire         cnt_overflow,
  output wire         il_valid,
  output wire [127:0] il_data,
  input  wire         il_credit,
  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [1:0]   scan_out
);

  // fill
  wire                    record_write;
  wire [7:0]              word_index;
  wire [127:0]            word_data;
  wire                    invalidate;
  wire [1:0]              header_write;
  wire [1:0]              member_write;
  wire [1:0]              start;
  wire [1:0]              replay_accept;
  wire                    replay_load;
  wire                    replay_slot;
  wire [7:0]              replay_index;
  wire [127:0]            replay_data;
  wire                    walker_allowed;

  // node buffer
  wire [47:0]             center_first;
  wire [47:0]             center_second;
  wire [3:0]              level_first;
  wire [3:0]              level_second;
  wire [15:0]             record_mass;
  wire [15:0]             record_threshold;
  wire [23:0]             record_first_child;
  wire [2:0]              record_child_count;
  wire                    record_leaf;
  wire [23:0]             record_node;
  wire                    hit;

  // groups and stacks
  wire [OTU_COUNT*48-1:0] operand;
  wire [31:0]             group_id;
  wire [31:0]             valid_mask;
  wire [47:0]             root;
  wire [31:0]             top_mask;
  wire [47:0]             top_next;
  wire [47:0]             top_following;
  wire [5:0]              top_remaining;
  wire [47:0]             below_next;
  wire [11:0]             stack_count;

  // walker
  wire                    read_enable;
  wire [23:0]             address;
  wire                    walker_load;
  wire                    walker_busy;
  wire                    walker_at_tag;
  wire                    operand_slot;
  wire [BEAT_BITS-1:0]    operand_beat;
  wire                    compare_valid;
  wire [BEAT_BITS-1:0]    compare_beat;
  wire [15:0]             compare_threshold;
  wire                    miss;
  wire                    miss_slot;
  wire [2:0]              miss_count;
  wire                    select_valid;
  wire                    select_slot;
  wire                    visit_valid;
  wire                    visit_slot;
  wire                    visit_end;
  wire                    visit_overflow;
  wire                    visit_leaf;
  wire [23:0]             visit_node;
  wire [47:0]             visit_center;
  wire [15:0]             visit_mass;
  wire [1:0]              stack_update;
  wire                    push;
  wire                    pop;
  wire [23:0]             child_first;
  wire [2:0]              child_count;

  // test array and reduction
  wire [OTU_COUNT-1:0]    unit_open;
  wire [15:0]             open_mask;
  wire                    any_open;
  wire                    write_first;
  wire                    write_second;
  wire [15:0]             first_mask;
  wire [1:0]              first_kind;

  // interaction list and control
  wire [3:0]              depth;
  wire [2:0]              queue_count;
  wire                    sent;
  wire                    credit_drop;
  wire [1:0]              slot_ready;
  wire [1:0]              parked;
  wire                    issue_room;
  wire                    end_write;
  wire                    end_slot;
  wire                    end_error;

  // scan chains are stitched after placement
  assign scan_out = 2'b00;

  lane_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_kind      (fill_kind),
    .fill_slots     (fill_slots),
    .fill_index     (fill_index),
    .fill_data      (fill_data),
    .parked         (parked),
    .record_write   (record_write),
    .word_index     (word_index),
    .word_data      (word_data),
    .invalidate     (invalidate),
    .header_write   (header_write),
    .member_write   (member_write),
    .start          (start),
    .replay_accept  (replay_accept),
    .replay_load    (replay_load),
    .replay_slot    (replay_slot),
    .replay_index   (replay_index),
    .replay_data    (replay_data),
    .walker_allowed (walker_allowed)
  );

  lane_nodebuf u_nodebuf (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .record_write       (record_write),
    .word_index         (word_index),
    .word_data          (word_data),
    .invalidate         (invalidate),
    .read_enable        (read_enable),
    .address            (address),
    .walker_load        (walker_load),
    .replay_load        (replay_load),
    .replay_index       (replay_index),
    .replay_data        (replay_data),
    .center_first       (center_first),
    .center_second      (center_second),
    .level_first        (level_first),
    .level_second       (level_second),
    .record_mass        (record_mass),
    .record_threshold   (record_threshold),
    .record_first_child (record_first_child),
    .record_child_count (record_child_count),
    .record_leaf        (record_leaf),
    .record_node        (record_node),
    .hit                (hit)
  );

  lane_group u_group (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .word_data    (word_data),
    .word_number  (word_index[2:0]),
    .header_write (header_write),
    .member_write (member_write),
    .operand_slot (operand_slot),
    .operand_beat (operand_beat),
    .operand      (operand),
    .group_id     (group_id),
    .valid_mask   (valid_mask),
    .root         (root)
  );

  // one stack for each slot
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : stacks
      lane_stack u_stack (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (start[slot]),
        .start_mask    (valid_mask[16*slot +: 16]),
        .start_root    (root[24*slot +: 24]),
        .update        (stack_update[slot]),
        .push          (push),
        .pop           (pop),
        .child_mask    (open_mask),
        .child_first   (child_first),
        .child_count   (child_count),
        .top_mask      (top_mask[16*slot +: 16]),
        .top_next      (top_next[24*slot +: 24]),
        .top_remaining (top_remaining[3*slot +: 3]),
        .top_following (top_following[24*slot +: 24]),
        .below_next    (below_next[24*slot +: 24]),
        .count         (stack_count[6*slot +: 6])
      );
    end
  endgenerate

  lane_walker u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_ready         (slot_ready),
    .walker_allowed     (walker_allowed),
    .issue_room         (issue_room),
    .replay_load        (replay_load),
    .replay_slot        (replay_slot),
    .hit                (hit),
    .record_node        (record_node),
    .record_center      (center_first),
    .record_mass        (record_mass),
    .record_threshold   (record_threshold),
    .record_first_child (record_first_child),
    .record_child_count (record_child_count),
    .record_leaf        (record_leaf),
    .top_next           (top_next),
    .top_following      (top_following),
    .top_remaining      (top_remaining),
    .below_next         (below_next),
    .stack_count        (stack_count),
    .any_open           (any_open),
    .read_enable        (read_enable),
    .address            (address),
    .walker_load        (walker_load),
    .walker_busy        (walker_busy),
    .walker_at_tag      (walker_at_tag),
    .operand_slot       (operand_slot),
    .operand_beat       (operand_beat),
    .compare_valid      (compare_valid),
    .compare_beat       (compare_beat),
    .compare_threshold  (compare_threshold),
    .miss               (miss),
    .miss_slot          (miss_slot),
    .miss_count         (miss_count),
    .select_valid       (select_valid),
    .select_slot        (select_slot),
    .visit_valid        (visit_valid),
    .visit_slot         (visit_slot),
    .visit_end          (visit_end),
    .visit_overflow     (visit_overflow),
    .visit_leaf         (visit_leaf),
    .visit_node         (visit_node),
    .visit_center       (visit_center),
    .visit_mass         (visit_mass),
    .stack_update       (stack_update),
    .push               (push),
    .pop                (pop),
    .child_first        (child_first),
    .child_count        (child_count)
  );

  // test array, each half fed by its own center copy
  genvar unit;
  generate
    for (unit = 0; unit < OTU_COUNT; unit = unit + 1) begin : units
      lane_otu u_otu (
        .clk       (clk),
        .member    (operand[48*unit +: 48]),
        .center    ((unit < OTU_COUNT / 2) ? center_first : center_second),
        .level     ((unit < OTU_COUNT / 2) ? level_first : level_second),
        .threshold (compare_threshold),
        .open      (unit_open[unit])
      );
    end
  endgenerate

  lane_reduce u_reduce (
    .clk           (clk),
    .unit_open     (unit_open),
    .compare_valid (compare_valid),
    .compare_beat  (compare_beat),
    .visit_valid   (visit_valid),
    .visit_slot    (visit_slot),
    .top_mask      (top_mask),
    .leaf          (visit_leaf),
    .open_mask     (open_mask),
    .any_open      (any_open),
    .write_first   (write_first),
    .write_second  (write_second),
    .first_mask    (first_mask),
    .first_kind    (first_kind)
  );

  lane_il u_il (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .depth        (depth),
    .write_first  (write_first),
    .write_second (write_second),
    .first_mask   (first_mask),
    .first_kind   (first_kind),
    .second_mask  (open_mask),
    .visit_slot   (visit_slot),
    .visit_node   (visit_node),
    .visit_center (visit_center),
    .visit_mass   (visit_mass),
    .end_write    (end_write),
    .end_slot     (end_slot),
    .end_error    (end_error),
    .group_id     (group_id),
    .valid_mask   (valid_mask),
    .il_valid     (il_valid),
    .il_data      (il_data),
    .il_credit    (il_credit),
    .queue_count  (queue_count),
    .sent         (sent),
    .credit_drop  (credit_drop)
  );

  lane_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_il_depth     (cfg_il_depth),
    .header_write     (header_write),
    .start            (start),
    .replay_accept    (replay_accept),
    .select_valid     (select_valid),
    .select_slot      (select_slot),
    .miss             (miss),
    .miss_slot        (miss_slot),
    .miss_node        (address),
    .miss_count       (miss_count),
    .visit_valid      (visit_valid),
    .visit_slot       (visit_slot),
    .visit_end        (visit_end),
    .visit_overflow   (visit_overflow),
    .walker_busy      (walker_busy),
    .walker_at_tag    (walker_at_tag),
    .queue_count      (queue_count),
    .sent             (sent),
    .credit_drop      (credit_drop),
    .slot_ready       (slot_ready),
    .parked           (parked),
    .issue_room       (issue_room),
    .end_write        (end_write),
    .end_slot         (end_slot),
    .end_error        (end_error),
    .depth            (depth),
    .evt_valid        (evt_valid),
    .evt_kind         (evt_kind),
    .evt_slot         (evt_slot),
    .evt_node         (evt_node),
    .evt_count        (evt_count),
    .slot_free        (slot_free),
    .cnt_visit        (cnt_visit),
    .cnt_miss         (cnt_miss),
    .cnt_entry        (cnt_entry),
    .cnt_group        (cnt_group),
    .cnt_credit_error (cnt_credit_error),
    .cnt_overflow     (cnt_overflow)
  );

endmodule
