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

  // output register and skid register
  // A beat is formed only while the skid register is empty, so req_ready stays out of formation, the group
  // choice, the marker and the slot states. The skid register fills only behind a full output register, so
  // the AND with req_valid changes nothing that can occur.
  reg        skid_valid;
  reg [31:0] skid_data;

  wire load = !req_valid | req_ready;
  wire form = !(req_valid & skid_valid);
  wire send_marker = form & marker_pending;
  wire send_fetch = form & !marker_pending & fetch_valid;
  wire send_group = form & !marker_pending & !fetch_valid & groups_open & found;
  wire formed_valid = send_marker | send_fetch | send_group;

  reg [31:0] formed_data;
  always @(*) begin
    if (send_marker)
      formed_data = {KIND_MARKER, 30'd0};
    else if (send_fetch)
      formed_data = {KIND_FETCH, fetch_entry, fetch_node, fetch_count};
    else
      formed_data = {KIND_GROUP, chosen, 27'd0};
  end

  assign fetch_taken = send_fetch;

  // the skid register's beat goes first
  always @(posedge clk) begin
    if (!reset_n) begin
      req_valid <= 1'b0;
      req_data[63:32] <= 32'd0;
    end else if (load) begin
      if (skid_valid) begin
        req_valid <= 1'b1;
        req_data[63:32] <= skid_data;
      end else begin
        req_valid <= formed_valid;
        req_data[63:32] <= formed_data;
      end
    end
  end

  // the low word is always zero
  always @(posedge clk) begin
    if (!reset_n || form)
      req_data[31:0] <= 32'd0;
  end

  always @(posedge clk) begin
    if (!reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= !load & (skid_valid | formed_valid);
  end

  always @(posedge clk) begin
    if (!skid_valid)
      skid_data <= reset_n ? formed_data : 32'd0;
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
