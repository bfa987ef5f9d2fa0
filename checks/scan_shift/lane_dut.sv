// the lane in shift mode, with its functional inputs idle
module scan_dut (
  input  wire       clk,
  input  wire       scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out
);

  wfe_lane dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .fill_valid       (1'b0),
    .fill_kind        (2'd0),
    .fill_slots       (2'd0),
    .fill_index       (8'd0),
    .fill_data        (128'd0),
    .evt_valid        (),
    .evt_kind         (),
    .evt_slot         (),
    .evt_node         (),
    .evt_count        (),
    .slot_free        (),
    .cfg_il_depth     (4'd8),
    .cnt_visit        (),
    .cnt_miss         (),
    .cnt_entry        (),
    .cnt_group        (),
    .cnt_credit_error (),
    .cnt_overflow     (),
    .il_valid         (),
    .il_data          (),
    .il_credit        (1'b0),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

endmodule
