module top_desc (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire [255:0] flit_data,
  input  wire         desc_header,
  input  wire         desc_body,

  output wire         word_valid,
  output wire [1:0]   word_kind,
  output wire [2:0]   word_slot,
  output reg  [7:0]   word_index,
  output reg  [127:0] word_data,
  input  wire         word_grant,

  output wire         desc_ready
);

  localparam KIND_HEADER = 2'd1;
  localparam KIND_MEMBERS = 2'd2;

  // flit buffer and the member bits carried into the next flit
  reg [249:0] buffer;
  reg [111:0] carry;
  reg         busy;
  reg [1:0]   flit_number;
  reg         second;
  reg [2:0]   slot;

  wire load = desc_header | desc_body;
  wire carry_load = desc_header | (desc_body & (flit_number == 2'd1));
  wire buffer_clock;
  wire carry_clock;

  wfe_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clock)
  );

  wfe_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (carry_load | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (carry_clock)
  );

  always @(posedge buffer_clock) begin
    buffer <= flit_data[249:0];
  end

  always @(posedge carry_clock) begin
    if (desc_header)
      carry <= {96'd0, flit_data[143:128]};
    else
      carry <= flit_data[239:128];
  end

  // flit 0 gives the header and member word 0, flit 1 words 1 and 2,
  // flit 2 word 3 and flit 3 words 4 and 5
  wire last_word = second | (flit_number == 2'd2);

  always @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      flit_number <= 2'd0;
      second <= 1'b0;
      slot <= 3'd0;
    end else begin
      if (desc_header) begin
        busy <= 1'b1;
        flit_number <= 2'd0;
        second <= 1'b0;
        slot <= flit_data[252:250];
      end else if (desc_body & (flit_number != 2'd3)) begin
        busy <= 1'b1;
        flit_number <= flit_number + 2'd1;
        second <= 1'b0;
      end else if (word_grant) begin
        if (last_word)
          busy <= 1'b0;
        second <= !last_word;
      end
    end
  end

  assign word_valid = busy;
  assign word_slot = slot;
  assign word_kind = (flit_number == 2'd0 && !second) ? KIND_HEADER : KIND_MEMBERS;

  always @(*) begin
    case ({flit_number, second})
      3'b000: begin
        word_index = 8'd0;
        word_data = {72'd0, buffer[209:194], buffer[233:210], buffer[249:234]};
      end
      3'b001: begin
        word_index = 8'd0;
        word_data = buffer[127:0];
      end
      3'b010: begin
        word_index = 8'd1;
        word_data = {buffer[111:0], carry[15:0]};
      end
      3'b011: begin
        word_index = 8'd2;
        word_data = buffer[239:112];
      end
      3'b100: begin
        word_index = 8'd3;
        word_data = buffer[127:0];
      end
      3'b110: begin
        word_index = 8'd4;
        word_data = {buffer[15:0], carry};
      end
      default: begin
        word_index = 8'd5;
        word_data = buffer[143:16];
      end
    endcase
  end

  // a new flit is taken only into an empty buffer
  assign desc_ready = !busy & !load;

endmodule
