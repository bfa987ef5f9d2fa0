module lane_fill import lane_pkg::*; (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         fill_valid,
  input  wire [1:0]   fill_kind,
  input  wire [1:0]   fill_slots,
  input  wire [7:0]   fill_index,
  input  wire [127:0] fill_data,
  input  wire [1:0]   parked,
  output wire         record_write,
  output reg  [7:0]   word_index,
  output reg  [127:0] word_data,
  output wire         invalidate,
  output wire [1:0]   header_write,
  output wire [1:0]   member_write,
  output wire [1:0]   start,
  output wire [1:0]   replay_accept,
  output wire         replay_load,
  output wire         replay_slot,
  output wire [7:0]   replay_index,
  output wire [127:0] replay_data,
  output wire         walker_allowed
);

  localparam integer SPACING_LAST = BEATS - 1;

  reg                    word_valid;
  reg [1:0]              word_kind;
  reg [1:0]              word_slots;
  reg                    hold_valid;
  reg                    hold_slot;
  reg [7:0]              hold_index;
  reg [127:0]            hold_data;
  reg [SPACING_BITS-1:0] spacing;
  wire                   hold_clk;
  wire [1:0]             wake;
  wire                   direct_free;
  wire                   direct;
  wire                   hold_take;
  wire                   release_hold;
  wire                   spacing_low;

  // fill register on the free clock, because its inputs come straight from the ports
  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_kind <= 2'd0;
      word_slots <= 2'd0;
      word_index <= 8'd0;
    end else begin
      word_valid <= fill_valid;
      word_kind <= fill_kind;
      word_slots <= fill_slots;
      word_index <= fill_index;
    end
  end

  always @(posedge clk) begin
    word_data <= fill_data;
  end

  // word decode
  assign record_write = word_valid & (word_kind == FILL_RECORD);
  assign invalidate = word_valid & (word_kind == FILL_INVALIDATE);
  assign header_write = {2{word_valid & (word_kind == FILL_HEADER)}} & word_slots;
  assign member_write = {2{word_valid & (word_kind == FILL_MEMBER)}} & word_slots;
  assign start = member_write & {2{word_index[2:0] == 3'd5}};

  // replay bypass
  // a record that wakes both slots goes to slot 0 at once and to slot 1
  // from the hold register, one spacing later
  assign wake = {2{record_write}} & word_slots & parked;
  assign direct_free = (spacing == {SPACING_BITS{1'b0}}) & ~hold_valid;
  assign direct = (|wake) & direct_free;
  assign hold_take = (&wake) | ((|wake) & ~direct_free);
  assign release_hold = hold_valid & (spacing == {SPACING_BITS{1'b0}});

  assign replay_accept = wake;
  assign replay_load = direct | release_hold;
  assign replay_slot = hold_valid ? hold_slot : ~wake[0];
  assign replay_index = hold_valid ? hold_index : word_index;
  assign replay_data = hold_valid ? hold_data : word_data;

  // hold register
  wfe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_slot <= 1'b0;
    end else begin
      hold_valid <= hold_take | (hold_valid & ~release_hold);
      if (hold_take)
        hold_slot <= wake[1];
    end
  end

  always @(posedge hold_clk) begin
    hold_index <= word_index;
    hold_data <= word_data;
  end

  // replay spacing
  always @(posedge clk) begin
    if (!rst_n)
      spacing <= {SPACING_BITS{1'b0}};
    else if (replay_load)
      spacing <= SPACING_LAST[SPACING_BITS-1:0];
    else if (spacing != {SPACING_BITS{1'b0}})
      spacing <= spacing - 1'b1;
  end

  generate
    if (BEATS > 2) begin : wide_spacing
      assign spacing_low = (spacing[SPACING_BITS-1:1] == {(SPACING_BITS-1){1'b0}});
    end else begin : narrow_spacing
      assign spacing_low = 1'b1;
    end
  endgenerate

  // the walker reads when the port and stage H are free
  assign walker_allowed = ~record_write & ~hold_valid & spacing_low;

endmodule
