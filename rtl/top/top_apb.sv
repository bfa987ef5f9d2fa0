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
  reg  down_acknowledge;
  reg  access_cut;
  wire acknowledge_seen;
  wire down_seen;

  reg  acknowledge;
  reg  down;
  reg  [31:0] read_data;

  wfe_sync2 u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  wfe_sync2 u_down_sync (
    .clk (pclk),
    .d   (down),
    .q   (down_seen)
  );

  wire start = psel & penable & !pready & !request & !acknowledge_seen;

  // an access during which the core is seen in reset ends with pslverr, even if the core is seen up again
  // before its access phase
  wire cut = down_seen | access_cut;

  always @(posedge pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      down_acknowledge <= 1'b0;
      access_cut <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      down_acknowledge <= down_seen;
      access_cut <= psel & !pready & cut;
      if (start & cut) begin
        pready <= 1'b1;
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (start) begin
        request <= 1'b1;
      end else if (request & down_seen) begin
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
  wire down_acknowledge_seen;

  wfe_sync2 u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  wfe_sync2 u_down_acknowledge_sync (
    .clk (clk),
    .d   (down_acknowledge),
    .q   (down_acknowledge_seen)
  );

  // A core reset raises down, which stays high until the APB side acknowledges it, so the APB side sees every
  // core reset however short. The core then lowers down and takes requests only once the APB side has seen it
  // low. Requests that the APB side raised before it saw down it has cut by then, since it cuts them in the
  // cycle in which it raises its acknowledge. A reset that comes after down has fallen, while the APB side's
  // acknowledge is still high, is kept as pending until that acknowledge falls, and then raises down again.
  // down and pending are therefore not cleared by the reset: it sets one of them.
  reg  pending;
  reg  core_up;
  wire release_open = !down & down_acknowledge_seen;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      if (release_open) begin
        pending <= 1'b1;
      end else begin
        down <= 1'b1;
        pending <= 1'b0;
      end
    end else if (down) begin
      if (down_acknowledge_seen)
        down <= 1'b0;
      pending <= 1'b0;
    end else if (pending & !down_acknowledge_seen) begin
      down <= 1'b1;
      pending <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_up <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_up <= !down & !pending & !down_acknowledge_seen;
      acknowledge <= request_seen & core_up;
    end
  end

  assign access_valid = request_seen & core_up & !acknowledge;

  always @(posedge clk) begin
    if (access_valid)
      read_data <= access_read_data;
  end

endmodule
