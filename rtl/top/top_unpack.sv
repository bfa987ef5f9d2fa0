module top_unpack (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [255:0] flit_data,
  input  wire         node_header,
  input  wire         node_body,

  input  wire [63:0]  entry_slots,
  output wire         close_valid,
  output wire [2:0]   close_entry,

  output wire         record_load,
  output reg          record_valid,
  output reg  [127:0] record_data,
  output reg  [7:0]   record_index,
  output reg  [3:0]   record_lanes,
  output reg  [7:0]   record_slots,
  output reg  [2:0]   record_entry,
  output reg          record_last,

  output wire         unpack_ready,
  output wire [2:0]   records_pending
);

  // response header
  reg        active;
  reg [2:0]  entry;
  reg [2:0]  count;
  reg        full_format;
  reg [3:0]  level;
  reg [47:0] base;
  reg [23:0] node;
  reg [2:0]  number;
  reg [3:0]  lanes;

  wire header_clock;

  wfe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (node_header | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always @(posedge header_clock) begin
    entry <= flit_data[252:250];
    count <= flit_data[225:223];
    full_format <= flit_data[222];
    level <= flit_data[221:218];
    base <= flit_data[217:170];
  end

  // the first record of a body flit comes straight from the register at
  // the pins to keep the response path short, and the later ones wait in
  // the buffer
  reg  [169:0] buffer;
  reg  [1:0]   buffered;

  wire [3:0] records_left = {1'b0, count} - {1'b0, number} + 4'd1;
  wire [3:0] flit_capacity = full_format ? 4'd2 : 4'd3;
  wire [1:0] flit_records = (records_left < flit_capacity) ? records_left[1:0] : flit_capacity[1:0];
  wire       first = node_body & active;
  wire       later = !first & (buffered != 2'd0);
  wire       emit = first | later;
  wire       last = (number == count);
  wire       record_zero = first & (number == 3'd0);

  assign record_load = emit;

  wire [111:0] source = first ? flit_data[111:0] : buffer[111:0];

  wire buffer_clock;

  wfe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (emit | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  always @(posedge buffer_clock) begin
    if (first & full_format)
      buffer <= {58'd0, flit_data[223:112]};
    else if (first)
      buffer <= flit_data[254:85];
    else
      buffer <= {85'd0, buffer[169:85]};
  end

  // record assembly
  wire [15:0] center_x = base[15:0] + {{8{source[7]}}, source[7:0]};
  wire [15:0] center_y = base[31:16] + {{8{source[15]}}, source[15:8]};
  wire [15:0] center_z = base[47:32] + {{8{source[23]}}, source[23:16]};

  wire [111:0] compressed = {source[83], level, source[82:56], source[55:24], center_z, center_y, center_x};
  wire [127:0] record = {node[23:8], full_format ? source : compressed};

  // record 0 takes the waiting slots and closes the entry
  wire [7:0] waiting = entry_slots[8*entry +: 8];
  wire [3:0] waiting_lanes = {|waiting[7:6], |waiting[5:4], |waiting[3:2], |waiting[1:0]};

  assign close_valid = record_zero;
  assign close_entry = entry;

  always @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      number <= 3'd0;
      buffered <= 2'd0;
      lanes <= 4'd0;
      record_valid <= 1'b0;
    end else begin
      record_valid <= emit;
      if (node_header) begin
        active <= 1'b1;
        number <= 3'd0;
      end else if (emit) begin
        number <= number + 3'd1;
        if (last)
          active <= 1'b0;
      end
      if (first)
        buffered <= flit_records - 2'd1;
      else if (later)
        buffered <= buffered - 2'd1;
      if (record_zero)
        lanes <= waiting_lanes;
    end
  end

  // ID of the next record
  always @(posedge clk) begin
    if (node_header)
      node <= flit_data[249:226];
    else if (emit)
      node <= node + 24'd1;
  end

  wire record_clock;

  wfe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (emit | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always @(posedge record_clock) begin
    record_data <= record;
    record_index <= node[7:0];
    record_entry <= entry;
    record_last <= last;
    record_lanes <= record_zero ? waiting_lanes : lanes;
    record_slots <= record_zero ? waiting : 8'd0;
  end

  // flow control seen by the response port
  wire [1:0] buffered_next = first ? (flit_records - 2'd1) : (later ? buffered - 2'd1 : 2'd0);

  assign unpack_ready = buffered_next <= 2'd1;
  assign records_pending = {2'd0, record_valid} + {1'b0, buffered} + (first ? {1'b0, flit_records} : 3'd0);

endmodule
