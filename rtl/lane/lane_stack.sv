module lane_stack (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [15:0] start_mask,
  input  wire [23:0] start_root,
  input  wire        update,
  input  wire        push,
  input  wire        pop,
  input  wire [15:0] child_mask,
  input  wire [23:0] child_first,
  input  wire [2:0]  child_count,
  output reg  [15:0] top_mask,
  output reg  [23:0] top_next,
  output reg  [2:0]  top_remaining,
  output wire [23:0] top_following,
  output wire [23:0] below_next,
  output reg  [5:0]  count
);

  reg  [45:0] below;
  reg         access_valid;
  reg         access_write;
  reg  [4:0]  access_address;
  reg  [45:0] spill_data;
  reg         refill_wait;
  wire [45:0] advanced;
  wire [45:0] read_data;

  // top entry after the visit moves it to the next sibling
  assign top_following = top_next + 24'd1;
  assign advanced = {3'd0, top_remaining - 3'd1, top_following, top_mask};
  assign below_next = below[39:16];

  // top and below entries in flops
  always @(posedge clk) begin
    if (start) begin
      top_mask <= start_mask;
      top_next <= start_root;
      top_remaining <= 3'd0;
    end else if (update) begin
      if (push) begin
        top_mask <= child_mask;
        top_next <= child_first;
        top_remaining <= child_count;
      end else if (pop) begin
        top_mask <= below[15:0];
        top_next <= below[39:16];
        top_remaining <= below[42:40];
      end else begin
        top_mask <= advanced[15:0];
        top_next <= advanced[39:16];
        top_remaining <= advanced[42:40];
      end
    end
  end

  always @(posedge clk) begin
    if (update & push & ~pop)
      below <= advanced;
    else if (refill_wait)
      below <= read_data;
  end

  always @(posedge clk) begin
    if (!rst_n)
      count <= 6'd0;
    else if (start)
      count <= 6'd1;
    else if (update & push & ~pop)
      count <= count + 6'd1;
    else if (update & pop & ~push)
      count <= count - 6'd1;
  end

  // spill the old below entry after a push, refill it after a pop
  always @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= 5'd0;
      refill_wait <= 1'b0;
    end else begin
      access_valid <= update & (push ^ pop) & (push ? (count >= 6'd2) : (count >= 6'd3));
      access_write <= push;
      access_address <= push ? count[4:0] - 5'd2 : count[4:0] - 5'd3;
      refill_wait <= access_valid & ~access_write;
    end
  end

  always @(posedge clk) begin
    if (update & push & ~pop)
      spill_data <= below;
  end

  wfe_sram_32x46 u_stack (
    .clk        (clk),
    .enable     (access_valid),
    .write      (access_write),
    .address    (access_address),
    .write_data (spill_data),
    .read_data  (read_data)
  );

endmodule
