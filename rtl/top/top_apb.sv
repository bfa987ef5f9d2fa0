module top_apb (
  input  wire        pclk,
  input  wire        apb_reset_n,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  input  wire        clk,
  input  wire        core_reset_n,
  output wire        access_valid,
  output reg         access_write,
  output reg  [9:0]  access_address,
  output reg  [31:0] access_write_data,
  input  wire [31:0] access_read_data
);

  // apb side
  reg  request;
  wire acknowledge_seen;
  wire core_up_seen;

  reg  acknowledge;
  reg  core_up;
  reg  [31:0] read_data;

  wfe_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  wfe_sync2 u_core_up_sync (
    .clk (pclk),
    .d   (core_up),
    .q   (core_up_seen)
  );

  wire start = psel & penable & !pready & !request & !acknowledge_seen;

  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      if (start & !core_up_seen) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (start) begin
        request <= 1'b1;
      end else if (request & !core_up_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (request & acknowledge_seen) begin
        request <= 1'b0;
        pready <= 1'b1;
        prdata <= read_data;
      end
    end
  end

  // address and data stay still while the request is high
  always @(posedge pclk) begin
    if (start) begin
      access_write <= pwrite;
      access_address <= paddr[11:2];
      access_write_data <= pwdata;
    end
  end

  // core side
  wire request_seen;

  wfe_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // after a core reset no access is taken until the request has been
  // seen low, so an access cut by the reset is never carried out later
  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen)
        core_up <= 1'b1;
      acknowledge <= request_seen & core_up;
    end
  end

  assign access_valid = request_seen & core_up & !acknowledge;

  always @(posedge clk) begin
    if (access_valid)
      read_data <= access_read_data;
  end

endmodule
