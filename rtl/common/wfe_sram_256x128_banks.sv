// The node buffer's 256 records of 128 bits in two 256x64 banks, written and read together:
// bank_low holds bits 63:0 of each record and bank_high bits 127:64. Two banks 42 um tall
// replace one macro 84 um tall, so the lane can be a 2:1 rectangle at its utilization target
// (plan, Floorplan). The ports and the timing at them are those of wfe_sram_256x128.
module wfe_sram_256x128_banks (
  input  wire         clk,
  input  wire         enable,
  input  wire         write,
  input  wire [7:0]   address,
  input  wire [127:0] write_data,
  output wire [127:0] read_data
);

  fakeram_256x64 u_bank_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[63:0]),
    .rd_out  (read_data[63:0])
  );

  fakeram_256x64 u_bank_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:64]),
    .rd_out  (read_data[127:64])
  );

endmodule
