module top_miss (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        lookup_valid,
  input  wire [23:0] lookup_node,
  input  wire [2:0]  lookup_count,
  input  wire [2:0]  lookup_slot,
  output wire        lookup_taken,
  output wire        lookup_matched,
  output wire [2:0]  lookup_entry,

  input  wire        answer_valid,
  input  wire [2:0]  answer_entry,
  output wire [7:0]  entry_waiting,

  input  wire        close_valid,
  input  wire [2:0]  close_entry,
  output wire [63:0] entry_slots,

  input  wire        free_valid,
  input  wire [2:0]  free_entry,

  output wire        fetch_valid,
  output wire [2:0]  fetch_entry,
  output wire [23:0] fetch_node,
  output wire [2:0]  fetch_count,
  input  wire        fetch_taken,

  output reg  [7:0]  entry_busy,
  output wire        table_full,
  output wire        table_empty
);

  // an entry is busy from the lookup that takes it until its last fill,
  // and open to merges until record 0 leaves the unpacker
  reg [7:0] entry_open;
  reg [7:0] entry_fetched;
  reg [7:0] entry_answered;
  reg [63:0] slots;

  wire [191:0] nodes;
  wire [23:0] counts;

  // lookup against every entry
  wire [7:0] match;
  wire [7:0] closing;
  wire [7:0] mergeable;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_match
      assign match[entry] = entry_busy[entry] & (nodes[24*entry+23:24*entry] == lookup_node);
      assign closing[entry] = close_valid & (close_entry == entry);
      assign mergeable[entry] = match[entry] & entry_open[entry] & !closing[entry];
    end
  endgenerate

  // lowest free entry
  reg [2:0] free_number;
  integer   search;

  always @(*) begin
    free_number = 3'd0;
    for (search = 7; search >= 0; search = search - 1) begin
      if (!entry_busy[search])
        free_number = search[2:0];
    end
  end

  wire any_match = |match;
  wire merge = lookup_valid & (|mergeable);
  wire allocate = lookup_valid & !any_match & !table_full;
  wire [7:0] allocate_mask = allocate ? (8'd1 << free_number) : 8'd0;
  wire [7:0] merge_mask = merge ? mergeable : 8'd0;
  wire [7:0] slot_bit = 8'd1 << lookup_slot;

  assign lookup_taken = merge | allocate;
  assign lookup_matched = any_match;
  // match is one-hot
  assign lookup_entry = {match[7] | match[6] | match[5] | match[4], match[7] | match[6] | match[3] | match[2], match[7] | match[5] | match[3] | match[1]};
  assign table_full = &entry_busy;
  assign table_empty = !(|entry_busy);

  // fetch order queue
  reg [23:0] queue;
  reg [2:0]  queue_head;
  reg [2:0]  queue_tail;
  reg [3:0]  queue_count;
  integer    position;

  assign fetch_valid = queue_count != 4'd0;
  assign fetch_entry = queue[3*queue_head +: 3];
  assign fetch_node = nodes[24*fetch_entry +: 24];
  assign fetch_count = counts[3*fetch_entry +: 3];

  always @(posedge clk) begin
    if (!reset_n) begin
      queue <= 24'd0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      // constant indices, because the simulator gets a variable part-select wrong once Yosys has rewritten it
      for (position = 0; position < 8; position = position + 1) begin
        if (allocate && queue_tail == position[2:0])
          queue[3*position +: 3] <= free_number;
      end
      if (allocate)
        queue_tail <= queue_tail + 3'd1;
      if (fetch_taken)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, allocate} - {3'd0, fetch_taken};
    end
  end

  // entries
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire entry_clock;
      reg [23:0] node;
      reg [2:0] count;
      wire taken = allocate_mask[entry];

      wfe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (taken | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        node <= lookup_node;
        count <= lookup_count;
      end

      assign nodes[24*entry+23:24*entry] = node;
      assign counts[3*entry+2:3*entry] = count;

      always @(posedge clk) begin
        if (!reset_n) begin
          entry_busy[entry] <= 1'b0;
          entry_open[entry] <= 1'b0;
          entry_fetched[entry] <= 1'b0;
          entry_answered[entry] <= 1'b0;
          slots[8*entry+7:8*entry] <= 8'd0;
        end else if (taken) begin
          entry_busy[entry] <= 1'b1;
          entry_open[entry] <= 1'b1;
          entry_fetched[entry] <= 1'b0;
          entry_answered[entry] <= 1'b0;
          slots[8*entry+7:8*entry] <= slot_bit;
        end else begin
          if (free_valid && free_entry == entry)
            entry_busy[entry] <= 1'b0;
          if (closing[entry]) begin
            entry_open[entry] <= 1'b0;
            slots[8*entry+7:8*entry] <= 8'd0;
          end else if (merge_mask[entry]) begin
            slots[8*entry+7:8*entry] <= slots[8*entry+7:8*entry] | slot_bit;
          end
          if (fetch_taken && fetch_entry == entry)
            entry_fetched[entry] <= 1'b1;
          if (answer_valid && answer_entry == entry)
            entry_answered[entry] <= 1'b1;
        end
      end

      assign entry_waiting[entry] = entry_busy[entry] & entry_open[entry] & entry_fetched[entry] & !entry_answered[entry];
    end
  endgenerate

  assign entry_slots = slots;

endmodule
