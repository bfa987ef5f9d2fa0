module lane_reduce import lane_pkg::*; (
  input  wire                 clk,
  input  wire [OTU_COUNT-1:0] unit_open,
  input  wire                 compare_valid,
  input  wire [BEAT_BITS-1:0] compare_beat,
  input  wire                 visit_valid,
  input  wire                 visit_slot,
  input  wire [31:0]          top_mask,
  input  wire                 leaf,
  output wire [15:0]          open_mask,
  output wire                 any_open,
  output wire                 write_first,
  output wire                 write_second,
  output wire [15:0]          first_mask,
  output wire [1:0]           first_kind
);

  reg  [15:0] open_vector;
  wire [15:0] parent_mask;
  wire [15:0] accept_mask;
  wire        any_accept;
  wire        leaf_entry;

  // open vector, one beat of units at a time
  genvar beat;
  generate
    for (beat = 0; beat < BEATS; beat = beat + 1) begin : beats
      always @(posedge clk) begin
        if (compare_valid & (compare_beat == beat))
          open_vector[OTU_COUNT*beat +: OTU_COUNT] <= unit_open;
      end
    end
  endgenerate

  // masks and reductions at stage M
  assign parent_mask = visit_slot ? top_mask[31:16] : top_mask[15:0];
  assign open_mask = parent_mask & open_vector;
  assign accept_mask = parent_mask & ~open_vector;
  assign any_open = |open_mask;
  assign any_accept = |accept_mask;
  assign leaf_entry = any_open & leaf;

  // node entry first, then leaf entry
  assign write_first = visit_valid & (any_accept | leaf_entry);
  assign write_second = visit_valid & any_accept & leaf_entry;
  assign first_mask = any_accept ? accept_mask : open_mask;
  assign first_kind = any_accept ? ENTRY_NODE : ENTRY_LEAF;

endmodule
