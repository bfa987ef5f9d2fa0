// the tile in shift mode: both clocks from the shift clock, the functional inputs idle
module scan_dut (
  input  wire        clk,
  input  wire        scan_en,
  input  wire [11:0] scan_in,
  output wire [11:0] scan_out
);

  wfe_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .rsp_valid  (1'b0),
    .rsp_ready  (),
    .rsp_data   (256'd0),
    .req_valid  (),
    .req_ready  (1'b0),
    .req_data   (),
    .il0_valid  (),
    .il0_data   (),
    .il0_credit (1'b0),
    .il1_valid  (),
    .il1_data   (),
    .il1_credit (1'b0),
    .il2_valid  (),
    .il2_data   (),
    .il2_credit (1'b0),
    .il3_valid  (),
    .il3_data   (),
    .il3_credit (1'b0),
    .pclk       (clk),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
