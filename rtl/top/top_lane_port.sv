module top_lane_port (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         word_valid,
  input  wire [1:0]   word_kind,
  input  wire [1:0]   word_slots,
  input  wire [7:0]   word_index,
  input  wire [127:0] word_data,
  output reg          fill_valid,
  output reg  [1:0]   fill_kind,
  output reg  [1:0]   fill_slots,
  output reg  [7:0]   fill_index,
  output reg  [127:0] fill_data,

  input  wire         evt_valid,
  input  wire         evt_kind,
  input  wire         evt_slot,
  input  wire [23:0]  evt_node,
  input  wire [2:0]   evt_count,
  input  wire [1:0]   event_take,
  output reg  [1:0]   event_valid,
  output wire [47:0]  event_node,
  output wire [5:0]   event_count,
  output reg  [1:0]   event_done,

  input  wire [1:0]   slot_free,
  output reg  [1:0]   slot_free_seen,
  input  wire         cnt_visit,
  input  wire         cnt_miss,
  input  wire         cnt_entry,
  input  wire         cnt_group,
  input  wire         cnt_credit_error,
  input  wire         cnt_overflow,
  output reg  [5:0]   count_pulses,

  input  wire [3:0]   il_depth,
  output reg  [3:0]   cfg_il_depth
);

  // fill register beside the lane
  wire fill_clock;

  wfe_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (word_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always @(posedge clk) begin
    if (!reset_n)
      fill_valid <= 1'b0;
    else
      fill_valid <= word_valid;
  end

  always @(posedge fill_clock) begin
    if (!reset_n) begin
      fill_kind <= 2'd0;
      fill_slots <= 2'd0;
    end else begin
      fill_kind <= word_kind;
      fill_slots <= word_slots;
    end
  end

  always @(posedge fill_clock) begin
    fill_index <= word_index;
    fill_data <= word_data;
  end

  // event registers, one per slot
  wire [1:0] miss_capture;
  wire [1:0] done_capture;

  assign miss_capture[0] = evt_valid & !evt_kind & !evt_slot;
  assign miss_capture[1] = evt_valid & !evt_kind & evt_slot;
  assign done_capture[0] = evt_valid & evt_kind & !evt_slot;
  assign done_capture[1] = evt_valid & evt_kind & evt_slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 2'b00;
      event_done <= 2'b00;
    end else begin
      event_valid <= miss_capture | (event_valid & ~event_take);
      event_done <= done_capture;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_event
      wire event_clock;
      reg [23:0] node;
      reg [2:0] count;

      wfe_clock_gate u_event_gate (
        .clk         (clk),
        .enable      (miss_capture[slot] | !reset_n),
        .test_enable (scan_en),
        .gated_clk   (event_clock)
      );

      always @(posedge event_clock) begin
        node <= evt_node;
        count <= evt_count;
      end

      assign event_node[24*slot+23:24*slot] = node;
      assign event_count[3*slot+2:3*slot] = count;
    end
  endgenerate

  // status, counter pulses and configuration
  always @(posedge clk) begin
    if (!reset_n) begin
      slot_free_seen <= 2'b00;
      count_pulses <= 6'd0;
      cfg_il_depth <= 4'd8;
    end else begin
      slot_free_seen <= slot_free;
      count_pulses <= {cnt_overflow, cnt_credit_error, cnt_group, cnt_entry, cnt_miss, cnt_visit};
      cfg_il_depth <= il_depth;
    end
  end

endmodule
