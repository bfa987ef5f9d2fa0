module top_rsp (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         rsp_valid,
  output reg          rsp_ready,
  input  wire [255:0] rsp_data,

  input  wire         unpack_ready,
  input  wire         desc_ready,
  input  wire [2:0]   records_pending,
  input  wire [2:0]   fill_count,
  input  wire [7:0]   entry_waiting,
  input  wire [7:0]   slot_asked,

  output reg  [255:0] flit_data,
  output wire         node_header,
  output wire         node_body,
  output wire         desc_header,
  output wire         desc_body,

  output reg          echo_seen,
  output wire         dropped_pulse,
  output wire         response_pulse,
  output wire         descriptor_pulse,
  output wire         error_entry,
  output wire         error_slot,
  output wire         error_kind
);

  localparam KIND_NODE = 2'd0;
  localparam KIND_GROUP = 2'd1;
  localparam KIND_ECHO = 2'd2;
  localparam KIND_RESERVED = 2'd3;

  localparam BODY_NONE = 2'd0;
  localparam BODY_NODE = 2'd1;
  localparam BODY_GROUP = 2'd2;

  // flit register at the pins
  reg  flit_valid;
  wire flit_clock;

  wfe_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (rsp_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (flit_clock)
  );

  always @(posedge flit_clock) begin
    flit_data <= rsp_data;
  end

  always @(posedge clk) begin
    if (!reset_n)
      flit_valid <= 1'b0;
    else
      flit_valid <= rsp_valid & rsp_ready;
  end

  // decode
  wire       header = flit_data[255];
  wire [1:0] kind = flit_data[254:253];
  wire [2:0] entry = flit_data[252:250];
  wire [2:0] slot = flit_data[252:250];
  wire       live = flit_valid & echo_seen;

  reg [1:0] body_target;

  wire node_start = live & header & (kind == KIND_NODE);
  wire group_start = live & header & (kind == KIND_GROUP);
  wire entry_ok = entry_waiting[entry];
  wire slot_ok = slot_asked[slot];

  assign node_header = node_start & entry_ok;
  assign desc_header = group_start & slot_ok;
  assign node_body = live & !header & (body_target == BODY_NODE);
  assign desc_body = live & !header & (body_target == BODY_GROUP);

  assign response_pulse = node_start;
  assign descriptor_pulse = group_start;
  assign error_entry = node_start & !entry_ok;
  assign error_slot = group_start & !slot_ok;
  assign error_kind = live & header & (kind == KIND_RESERVED);

  // every flit before the echo is dropped
  wire echo = flit_valid & !echo_seen & header & (kind == KIND_ECHO);

  assign dropped_pulse = flit_valid & !echo_seen & !echo;

  always @(posedge clk) begin
    if (!reset_n) begin
      echo_seen <= 1'b0;
      body_target <= BODY_NONE;
    end else begin
      if (echo)
        echo_seen <= 1'b1;
      if (live & header) begin
        if (node_header)
          body_target <= BODY_NODE;
        else if (desc_header)
          body_target <= BODY_GROUP;
        else
          body_target <= BODY_NONE;
      end
    end
  end

  // ready comes from a flop and cannot see a flit taken in the current
  // cycle, so it is never high two cycles running
  wire [3:0] records_held = records_pending + fill_count;
  wire       room = unpack_ready & desc_ready & (records_held <= 4'd1);

  always @(posedge clk) begin
    if (!reset_n)
      rsp_ready <= 1'b0;
    else
      rsp_ready <= !rsp_ready & room;
  end

endmodule
