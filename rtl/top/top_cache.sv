module top_cache (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [7:0]   event_valid,
  input  wire [191:0] event_node,
  input  wire [23:0]  event_count,
  output wire [7:0]   event_take,

  output wire         lookup_valid,
  output wire [23:0]  lookup_node,
  output wire [2:0]   lookup_count,
  output wire [2:0]   lookup_slot,
  input  wire         lookup_taken,
  input  wire         lookup_matched,
  input  wire [2:0]   lookup_entry,
  output wire         free_valid,
  output wire [2:0]   free_entry,
  input  wire         table_empty,

  input  wire         record_load,
  input  wire         record_valid,
  input  wire [127:0] record_data,
  input  wire [7:0]   record_index,
  input  wire [2:0]   record_entry,
  input  wire         record_last,
  output reg  [2:0]   fill_count,

  output wire         replay_valid,
  output wire [127:0] replay_data,
  output wire [7:0]   replay_index,
  output wire [2:0]   replay_slot,

  input  wire         invalidate,
  output wire         invalidate_done,
  output reg          lane_invalidate,
  input  wire         lane_invalidate_grant,
  output wire         sweep_running,

  output wire         hit_pulse,
  output wire         miss_pulse
);

  // lookup arbiter: one event at a time, round robin
  reg        pending_valid;
  reg [2:0]  pending_slot;
  reg [23:0] pending_node;
  reg [2:0]  pending_count;
  reg [7:0]  held_entry;
  reg [7:0]  held_table;
  reg [23:0] held_on;
  reg [2:0]  pointer;

  wire [7:0] eligible = event_valid & ~held_entry & ~held_table;
  reg  [2:0] chosen;
  reg        found;
  integer    step;

  always @(*) begin
    chosen = 3'd0;
    found = 1'b0;
    for (step = 7; step >= 0; step = step - 1) begin
      if (eligible[(pointer + step[2:0]) & 3'd7]) begin
        chosen = (pointer + step[2:0]) & 3'd7;
        found = 1'b1;
      end
    end
  end

  wire pick = !pending_valid & found;
  wire pending_clock;

  wfe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pick | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always @(posedge pending_clock) begin
    pending_slot <= chosen;
    pending_node <= event_node[24*chosen +: 24];
    pending_count <= event_count[3*chosen +: 3];
  end

  // fill queue
  reg  [1:0]   fill_head;
  reg  [1:0]   fill_tail;
  wire [559:0] fill_entries;
  wire [139:0] head = fill_entries[140*fill_head +: 140];
  wire [127:0] head_data = head[127:0];
  wire [7:0]   head_index = head[135:128];
  wire [2:0]   head_entry = head[138:136];
  wire         head_last = head[139];

  genvar number;
  generate
    for (number = 0; number < 4; number = number + 1) begin : g_fill
      wire       fill_clock;
      reg [139:0] entry;

      wfe_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      ((record_valid & (fill_tail == number)) | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (fill_clock)
      );

      always @(posedge fill_clock) begin
        entry <= {record_last, record_entry, record_index, record_data};
      end

      assign fill_entries[140*number+139:140*number] = entry;
    end
  endgenerate

  // tag port order: sweep, fill, lookup
  // a fill or a lookup reads the tag word and writes it back in the next
  // cycle, with nothing in between, because the macro has no write mask
  reg        stage_valid;
  reg        stage_fill;
  reg        sweep_active;
  reg [7:0]  sweep_index;
  reg        invalidating;

  wire free_cycle = !stage_valid;
  wire sweep_write = free_cycle & sweep_active;
  wire fill_start = free_cycle & !sweep_active & (fill_count != 3'd0);

  // a lookup never starts while the unpacker loads a record, so its hit
  // finds the crossbar free in the compare cycle
  wire lookup_start = free_cycle & !sweep_active & (fill_count == 3'd0) & pending_valid & !record_load;

  // tag word: way w holds valid and tag at bits 17w+16:17w, and the
  // pseudo-LRU bits are 70:68
  wire [127:0] tag_read_data;
  wire [7:0]   stage_index = stage_fill ? head_index : pending_node[7:0];
  wire [15:0]  stage_tag = stage_fill ? head_data[127:112] : pending_node[23:8];
  wire [2:0]   lru = tag_read_data[70:68];
  wire [3:0]   way_match;

  generate
    for (number = 0; number < 4; number = number + 1) begin : g_way
      assign way_match[number] = tag_read_data[17*number+16] & (tag_read_data[17*number+15:17*number] == stage_tag);
    end
  endgenerate

  // a fill overwrites its own node, else an empty way, else the
  // pseudo-LRU victim
  wire [3:0] way_empty = {!tag_read_data[67], !tag_read_data[50], !tag_read_data[33], !tag_read_data[16]};
  wire       hit = |way_match;
  wire       empty = |way_empty;
  wire [1:0] match_way = {way_match[3] | way_match[2], way_match[3] | way_match[1]};
  wire [1:0] empty_way = way_empty[0] ? 2'd0 : (way_empty[1] ? 2'd1 : (way_empty[2] ? 2'd2 : 2'd3));
  wire [1:0] victim_way = lru[0] ? {1'b1, lru[2]} : {1'b0, lru[1]};
  wire [1:0] way = hit ? match_way : (empty ? empty_way : victim_way);

  // the used way's pair bit and root bit point away from it
  reg [2:0] lru_next;

  always @(*) begin
    lru_next = lru;
    lru_next[0] = !way[1];
    if (way[1])
      lru_next[2] = !way[0];
    else
      lru_next[1] = !way[0];
  end

  reg [127:0] tag_next;
  integer     way_number;

  // constant indices, because the simulator gets a variable part-select wrong once Yosys has rewritten it
  always @(*) begin
    tag_next = {57'd0, lru_next, tag_read_data[67:0]};
    for (way_number = 0; way_number < 4; way_number = way_number + 1) begin
      if (way == way_number[1:0])
        tag_next[17*way_number +: 17] = {1'b1, stage_tag};
    end
  end

  wire lookup_stage = stage_valid & !stage_fill;
  wire fill_stage = stage_valid & stage_fill;
  wire replayed = lookup_stage & hit;
  wire stage_write = fill_stage | replayed;

  wire         tag_enable = sweep_write | fill_start | lookup_start | stage_write;
  wire         tag_write = sweep_write | stage_write;
  wire [7:0]   tag_address = stage_valid ? stage_index : (sweep_active ? sweep_index : (fill_start ? head_index : pending_node[7:0]));
  wire [127:0] tag_write_data = stage_valid ? tag_next : 128'd0;

  wfe_sram_256x128 u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  // data macros, one a way: all four are read with the tag word, and a
  // fill writes its way in the tag write cycle
  wire [511:0] data_read;
  wire [7:0]   data_address = stage_valid ? stage_index : pending_node[7:0];

  generate
    for (number = 0; number < 4; number = number + 1) begin : g_data
      wfe_sram_256x128 u_data (
        .clk        (clk),
        .enable     (lookup_start | (fill_stage & (way == number))),
        .write      (fill_stage),
        .address    (data_address),
        .write_data (head_data),
        .read_data  (data_read[128*number+127:128*number])
      );
    end
  endgenerate

  assign replay_valid = replayed;
  assign replay_data = data_read[128*match_way +: 128];
  assign replay_index = pending_node[7:0];
  assign replay_slot = pending_slot;

  // lookup outcome
  assign lookup_valid = lookup_stage & !hit;
  assign lookup_node = pending_node;
  assign lookup_count = pending_count;
  assign lookup_slot = pending_slot;

  wire take = replayed | (lookup_valid & lookup_taken);
  wire hold = lookup_valid & !lookup_taken;

  assign event_take = take ? (8'd1 << pending_slot) : 8'd0;
  assign hit_pulse = replayed;
  assign miss_pulse = lookup_valid;

  assign free_valid = fill_stage & head_last;
  assign free_entry = head_entry;

  // an event that found its entry closed waits until that entry is freed,
  // and one that found the table full until any entry is freed
  integer slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pointer <= 3'd0;
      held_entry <= 8'd0;
      held_table <= 8'd0;
      held_on <= 24'd0;
    end else begin
      if (pick) begin
        pending_valid <= 1'b1;
        pointer <= chosen + 3'd1;
      end else if (lookup_stage) begin
        pending_valid <= 1'b0;
      end
      for (slot = 0; slot < 8; slot = slot + 1) begin
        if (hold && pending_slot == slot[2:0]) begin
          held_entry[slot] <= lookup_matched;
          held_table[slot] <= !lookup_matched;
          held_on[3*slot +: 3] <= lookup_entry;
        end else if (free_valid) begin
          held_table[slot] <= 1'b0;
          if (held_on[3*slot +: 3] == free_entry)
            held_entry[slot] <= 1'b0;
        end
      end
    end
  end

  // stage, sweep and fill queue pointers
  wire invalidate_start = invalidate & !invalidating & table_empty & free_cycle & !sweep_active & (fill_count == 3'd0);

  assign invalidate_done = invalidating & !sweep_active & !lane_invalidate;
  assign sweep_running = sweep_active;

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_fill <= 1'b0;
      sweep_active <= 1'b1;
      sweep_index <= 8'd0;
      invalidating <= 1'b0;
      lane_invalidate <= 1'b0;
      fill_head <= 2'd0;
      fill_tail <= 2'd0;
      fill_count <= 3'd0;
    end else begin
      stage_valid <= fill_start | lookup_start;
      stage_fill <= fill_start;
      if (invalidate_start) begin
        sweep_active <= 1'b1;
        sweep_index <= 8'd0;
        invalidating <= 1'b1;
        lane_invalidate <= 1'b1;
      end else begin
        if (sweep_write) begin
          sweep_index <= sweep_index + 8'd1;
          if (sweep_index == 8'd255)
            sweep_active <= 1'b0;
        end
        if (lane_invalidate_grant)
          lane_invalidate <= 1'b0;
        if (invalidate_done)
          invalidating <= 1'b0;
      end
      if (record_valid)
        fill_tail <= fill_tail + 2'd1;
      if (fill_stage)
        fill_head <= fill_head + 2'd1;
      fill_count <= fill_count + {2'd0, record_valid} - {2'd0, fill_stage};
    end
  end

endmodule
