module lane_nodebuf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         record_write,
  input  wire [7:0]   word_index,
  input  wire [127:0] word_data,
  input  wire         invalidate,
  input  wire         read_enable,
  input  wire [23:0]  address,
  input  wire         walker_load,
  input  wire         replay_load,
  input  wire [7:0]   replay_index,
  input  wire [127:0] replay_data,
  output reg  [47:0]  center_first,
  output reg  [47:0]  center_second,
  output reg  [3:0]   level_first,
  output reg  [3:0]   level_second,
  output reg  [15:0]  record_mass,
  output reg  [15:0]  record_threshold,
  output reg  [23:0]  record_first_child,
  output reg  [2:0]   record_child_count,
  output reg          record_leaf,
  output wire [23:0]  record_node,
  output wire         hit
);

  reg  [255:0] valid_bits;
  reg          lookup_valid;
  reg  [15:0]  record_tag;
  reg  [7:0]   record_index;
  wire [127:0] read_data;
  wire [127:0] load_data;
  wire         record_clk;
  wire         copy_clk;

  // a fill write takes the port from the walker
  wfe_sram_256x128_banks u_buffer (
    .clk        (clk),
    .enable     (record_write | read_enable),
    .write      (record_write),
    .address    (record_write ? word_index : address[7:0]),
    .write_data (word_data),
    .read_data  (read_data)
  );

  // valid bits
  always @(posedge clk) begin
    if (!rst_n)
      valid_bits <= 256'd0;
    else if (invalidate)
      valid_bits <= 256'd0;
    else if (record_write)
      valid_bits[word_index] <= 1'b1;
  end

  // looked up while the record is read, used at stage H
  always @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= valid_bits[address[7:0]];
  end

  // record register
  wfe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (walker_load | replay_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // the second half of the test array has its own center and level copy
  // on its own clock gate, so that synthesis keeps the copy
  wfe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (walker_load | replay_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  assign load_data = replay_load ? replay_data : read_data;

  always @(posedge copy_clk) begin
    center_second <= load_data[47:0];
    level_second <= load_data[110:107];
  end

  always @(posedge record_clk) begin
    center_first <= load_data[47:0];
    level_first <= load_data[110:107];
    record_mass <= load_data[63:48];
    record_threshold <= load_data[79:64];
    record_first_child <= load_data[103:80];
    record_child_count <= load_data[106:104];
    record_leaf <= load_data[111];
    record_tag <= load_data[127:112];
    record_index <= replay_load ? replay_index : address[7:0];
  end

  // tag compare at stage H
  assign hit = lookup_valid & (record_tag == address[23:8]);
  assign record_node = {record_tag, record_index};

endmodule
