module lane_il import lane_pkg::*; (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [3:0]   depth,
  input  wire         write_first,
  input  wire         write_second,
  input  wire [15:0]  first_mask,
  input  wire [1:0]   first_kind,
  input  wire [15:0]  second_mask,
  input  wire         visit_slot,
  input  wire [23:0]  visit_node,
  input  wire [47:0]  visit_center,
  input  wire [15:0]  visit_mass,
  input  wire         end_write,
  input  wire         end_slot,
  input  wire         end_error,
  input  wire [31:0]  group_id,
  input  wire [31:0]  valid_mask,
  output reg          il_valid,
  output wire [127:0] il_data,
  input  wire         il_credit,
  output reg  [2:0]   queue_count,
  output wire         sent,
  output wire         credit_drop
);

  reg  [121:0] output_entry;
  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [3:0]   outstanding;
  reg          credit;
  wire         entry_slot;
  wire [103:0] common;
  wire [121:0] first_entry;
  wire [121:0] second_entry;
  wire [121:0] head_entry;
  wire         in_first;
  wire         queue_empty;
  wire         bypass;
  wire [1:0]   enqueue_count;
  wire         dequeue;
  wire         output_clk;
  wire [1:0]   next_tail;
  wire         credit_taken;
  wire [121:0] entries [0:3];

  // entry build
  assign entry_slot = end_write ? end_slot : visit_slot;
  assign common[15:0] = entry_slot ? group_id[31:16] : group_id[15:0];
  assign common[103:16] = end_write ? 88'd0 : {visit_mass, visit_center, visit_node};

  assign first_entry = end_write
                     ? {(end_error ? ENTRY_ERROR : ENTRY_END), common[103:16],
                        (end_slot ? valid_mask[31:16] : valid_mask[15:0]), common[15:0]}
                     : {first_kind, common[103:16], first_mask, common[15:0]};
  assign second_entry = {ENTRY_LEAF, common[103:16], second_mask, common[15:0]};

  // queue with bypass when empty and a credit is held
  assign in_first = write_first | end_write;
  assign queue_empty = (queue_count == 3'd0);
  assign sent = (outstanding < depth) & (~queue_empty | in_first);
  assign bypass = queue_empty & in_first & sent;
  assign dequeue = sent & ~queue_empty;
  assign enqueue_count = {1'b0, in_first} + {1'b0, write_second} - {1'b0, bypass};
  assign next_tail = tail + 2'd1;

  genvar place;
  generate
    for (place = 0; place < 4; place = place + 1) begin : places
      wire        entry_clk;
      wire        take_first;
      wire        take_second;
      reg [121:0] entry;

      assign take_first = (enqueue_count != 2'd0) & (tail == place);
      assign take_second = (enqueue_count == 2'd2) & (next_tail == place);

      wfe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (take_first | take_second | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= (take_second | bypass) ? second_entry : first_entry;
      end

      assign entries[place] = entry;
    end
  endgenerate

  assign head_entry = entries[head];

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      head <= head + {1'b0, dequeue};
      tail <= tail + enqueue_count;
      queue_count <= queue_count + {1'b0, enqueue_count} - {2'b00, dequeue};
    end
  end

  // east-edge output register
  wfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sent | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    if (!rst_n)
      output_entry <= 122'd0;
    else
      output_entry <= queue_empty ? first_entry : head_entry;
  end

  always @(posedge clk) begin
    if (!rst_n)
      il_valid <= 1'b0;
    else
      il_valid <= sent;
  end

  assign il_data = {6'd0, output_entry};

  // a credit with nothing outstanding is dropped
  assign credit_taken = credit & (outstanding != 4'd0);
  assign credit_drop = credit & (outstanding == 4'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      credit <= il_credit;
      outstanding <= outstanding + {3'd0, sent} - {3'd0, credit_taken};
    end
  end

endmodule
