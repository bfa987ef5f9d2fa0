module lane_otu (
  input  wire        clk,
  input  wire [47:0] member,
  input  wire [47:0] center,
  input  wire [3:0]  level,
  input  wire [15:0] threshold,
  output wire        open
);

  wire [29:0] scaled;
  wire [21:0] terms [0:29];
  reg  [29:0] distance;
  reg  [21:0] total;
  reg  [21:0] sum;

  integer term;

  // magnitude first, then shift, so every step rounds toward zero
  genvar axis;
  genvar position;
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : axes
      wire [15:0] coordinate = member[16*axis +: 16];
      wire [15:0] node = center[16*axis +: 16];
      wire [16:0] forward = {1'b0, coordinate} - {1'b0, node};
      wire [15:0] backward = node - coordinate;
      wire [15:0] magnitude = forward[16] ? backward : forward[15:0];
      wire [15:0] shifted = magnitude >> level;

      assign scaled[10*axis +: 10] = (shifted[15:10] != 6'd0) ? 10'd1023 : shifted[9:0];
    end
  endgenerate

  always @(posedge clk) begin
    distance <= scaled;
  end

  // each square from its diagonal bits and its doubled cross products
  generate
    for (axis = 0; axis < 3; axis = axis + 1) begin : squares
      wire [9:0]  value = distance[10*axis +: 10];
      wire [21:0] diagonal;

      for (position = 0; position < 10; position = position + 1) begin : diagonals
        assign diagonal[2*position +: 2] = {1'b0, value[position]};
      end
      assign diagonal[21:20] = 2'b00;
      assign terms[10*axis] = diagonal;

      for (position = 0; position < 9; position = position + 1) begin : rows
        wire [9:0] row = {10{value[position]}} & (value >> (position + 1));

        assign terms[10*axis + 1 + position] = {12'd0, row} << (2*position + 2);
      end
    end
  endgenerate

  // all thirty terms summed in one tree
  always @(*) begin
    total = 22'd0;
    for (term = 0; term < 30; term = term + 1)
      total = total + terms[term];
  end

  always @(posedge clk) begin
    sum <= total;
  end

  assign open = sum < {6'd0, threshold};

endmodule
