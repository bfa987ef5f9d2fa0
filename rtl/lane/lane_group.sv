module lane_group import lane_pkg::*; (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      scan_en,
  input  wire [127:0]              word_data,
  input  wire [2:0]                word_number,
  input  wire [1:0]                header_write,
  input  wire [1:0]                member_write,
  input  wire                      operand_slot,
  input  wire [BEAT_BITS-1:0]      operand_beat,
  output reg  [OTU_COUNT*48-1:0]   operand,
  output wire [31:0]               group_id,
  output wire [31:0]               valid_mask,
  output wire [47:0]               root
);

  wire [1535:0] member_vector;
  wire [767:0]  slot_members;

  // descriptor header and member words, each behind its own clock gate
  genvar slot;
  genvar word;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : slots
      wire       header_clk;
      reg [55:0] header;

      wfe_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_write[slot] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always @(posedge header_clk) begin
        header <= word_data[55:0];
      end

      assign group_id[16*slot +: 16] = header[15:0];
      assign root[24*slot +: 24] = header[39:16];
      assign valid_mask[16*slot +: 16] = header[55:40];

      for (word = 0; word < 6; word = word + 1) begin : words
        wire        member_clk;
        reg [127:0] member_word;

        wfe_clock_gate u_member_gate (
          .clk         (clk),
          .enable      ((member_write[slot] & (word_number == word)) | ~rst_n),
          .test_enable (scan_en),
          .gated_clk   (member_clk)
        );

        always @(posedge member_clk) begin
          member_word <= word_data;
        end

        assign member_vector[768*slot + 128*word +: 128] = member_word;
      end
    end
  endgenerate

  // operand select per beat, registered ahead of the beat that uses it
  assign slot_members = operand_slot ? member_vector[1535:768] : member_vector[767:0];

  genvar unit;
  genvar beat;
  generate
    for (unit = 0; unit < OTU_COUNT; unit = unit + 1) begin : units
      wire [BEATS*48-1:0] choices;

      for (beat = 0; beat < BEATS; beat = beat + 1) begin : beats
        assign choices[48*beat +: 48] = slot_members[48*(beat*OTU_COUNT + unit) +: 48];
      end

      always @(posedge clk) begin
        operand[48*unit +: 48] <= choices[48*operand_beat +: 48];
      end
    end
  endgenerate

endmodule
