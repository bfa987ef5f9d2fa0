module top_req (
  input  wire        clk,
  input  wire        reset_n,

  output reg         req_valid,
  input  wire        req_ready,
  output reg  [63:0] req_data,

  input  wire        fetch_valid,
  input  wire [2:0]  fetch_entry,
  input  wire [23:0] fetch_node,
  input  wire [2:0]  fetch_count,
  output wire        fetch_taken,

  input  wire        run,
  input  wire        echo_seen,
  input  wire        sweep_running,
  input  wire [7:0]  slot_free,
  input  wire [7:0]  slot_done,
  input  wire        desc_header,
  input  wire [2:0]  desc_slot,
  output wire [7:0]  slot_asked,

  output reg         fetch_pulse,
  output reg         group_pulse
);

  localparam KIND_FETCH = 2'd0;
  localparam KIND_GROUP = 2'd1;
  localparam KIND_MARKER = 2'd2;

  localparam SLOT_IDLE = 2'd0;
  localparam SLOT_ASKED = 2'd1;
  localparam SLOT_FILLED = 2'd2;

  reg        marker_pending;
  reg [15:0] slot_state;
  reg [2:0]  pointer;

  // slots that may ask for a group
  wire [7:0] eligible;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_eligible
      assign eligible[slot] = (slot_state[2*slot+1:2*slot] == SLOT_IDLE) & slot_free[slot];
      assign slot_asked[slot] = (slot_state[2*slot+1:2*slot] == SLOT_ASKED);
    end
  endgenerate

  wire groups_open = run & echo_seen & !sweep_running;

  // round robin from the slot after the last one asked
  reg [2:0] chosen;
  reg       found;
  integer   step;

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

  // output register
  wire load = !req_valid | req_ready;
  wire send_marker = load & marker_pending;
  wire send_fetch = load & !marker_pending & fetch_valid;
  wire send_group = load & !marker_pending & !fetch_valid & groups_open & found;

  assign fetch_taken = send_fetch;

  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_data <= 64'd0;
    end else if (load) begin
      req_valid <= send_marker | send_fetch | send_group;
      if (send_marker)
        req_data <= {KIND_MARKER, 62'd0};
      else if (send_fetch)
        req_data <= {KIND_FETCH, fetch_entry, fetch_node, fetch_count, 32'd0};
      else
        req_data <= {KIND_GROUP, chosen, 59'd0};
    end
  end

  // transfers counted a cycle later, so that req_ready's budget ends at this register
  always @(posedge clk) begin
    if (!reset_n) begin
      fetch_pulse <= 1'b0;
      group_pulse <= 1'b0;
    end else begin
      fetch_pulse <= req_valid & req_ready & (req_data[63:62] == KIND_FETCH);
      group_pulse <= req_valid & req_ready & (req_data[63:62] == KIND_GROUP);
    end
  end

  // slot states: idle, asked, filled by a descriptor
  integer index;

  always @(posedge clk) begin
    if (!reset_n) begin
      marker_pending <= 1'b1;
      slot_state <= 16'd0;
      pointer <= 3'd0;
    end else begin
      if (send_marker)
        marker_pending <= 1'b0;
      if (send_group)
        pointer <= chosen + 3'd1;
      for (index = 0; index < 8; index = index + 1) begin
        if (send_group && chosen == index[2:0])
          slot_state[2*index +: 2] <= SLOT_ASKED;
        else if (desc_header && desc_slot == index[2:0])
          slot_state[2*index +: 2] <= SLOT_FILLED;
        else if (slot_done[index])
          slot_state[2*index +: 2] <= SLOT_IDLE;
      end
    end
  end

endmodule
