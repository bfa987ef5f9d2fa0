module top_csr (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        access_valid,
  input  wire        access_write,
  input  wire [9:0]  access_address,
  input  wire [31:0] access_write_data,
  output reg  [31:0] access_read_data,

  output reg         run,
  output reg         invalidate,
  input  wire        invalidate_done,
  output reg  [3:0]  il_depth,

  input  wire        sweep_running,
  input  wire        echo_seen,
  input  wire        table_full,
  input  wire [7:0]  slot_free,
  input  wire [7:0]  entry_busy,

  input  wire [23:0] lane_pulses,
  input  wire        error_entry,
  input  wire        error_slot,
  input  wire        error_kind,
  input  wire        dropped_pulse,
  input  wire        hit_pulse,
  input  wire        miss_pulse,
  input  wire        fetch_pulse,
  input  wire        response_pulse,
  input  wire        descriptor_pulse,
  input  wire        group_pulse
);

  localparam ADDRESS_ID = 10'd0;
  localparam ADDRESS_CTRL = 10'd1;
  localparam ADDRESS_STATUS = 10'd2;
  localparam ADDRESS_IL_DEPTH = 10'd3;
  localparam ADDRESS_ERROR = 10'd4;
  localparam ADDRESS_DROPPED = 10'd5;
  localparam ADDRESS_LANES = 10'd8;
  localparam ADDRESS_LAST = 10'd29;

  localparam COUNTERS = 23;

  // counter events: four per lane, then the tile's own
  wire [COUNTERS-1:0] increment;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_events
      assign increment[4*lane+3:4*lane] = lane_pulses[6*lane+3:6*lane];
    end
  endgenerate

  assign increment[16] = hit_pulse;
  assign increment[17] = miss_pulse;
  assign increment[18] = fetch_pulse;
  assign increment[19] = response_pulse;
  assign increment[20] = descriptor_pulse;
  assign increment[21] = group_pulse;
  assign increment[22] = dropped_pulse;

  reg [32*COUNTERS-1:0] counters;
  integer number;

  always @(posedge clk) begin
    for (number = 0; number < COUNTERS; number = number + 1) begin
      if (!reset_n)
        counters[32*number +: 32] <= 32'd0;
      else if (increment[number])
        counters[32*number +: 32] <= counters[32*number +: 32] + 32'd1;
    end
  end

  // error bits, cleared by writing one
  wire [10:0] error_set;
  reg  [10:0] error;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_errors
      assign error_set[lane] = lane_pulses[6*lane+4];
      assign error_set[4+lane] = lane_pulses[6*lane+5];
    end
  endgenerate

  assign error_set[8] = error_entry;
  assign error_set[9] = error_slot;
  assign error_set[10] = error_kind;

  wire write_ctrl = access_valid & access_write & (access_address == ADDRESS_CTRL);
  wire write_depth = access_valid & access_write & (access_address == ADDRESS_IL_DEPTH);
  wire write_error = access_valid & access_write & (access_address == ADDRESS_ERROR);

  wire [10:0] error_clear = write_error ? access_write_data[10:0] : 11'd0;

  always @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      invalidate <= 1'b0;
      il_depth <= 4'd8;
      error <= 11'd0;
    end else begin
      if (write_ctrl)
        run <= access_write_data[0];
      if (write_ctrl & access_write_data[1])
        invalidate <= 1'b1;
      else if (invalidate_done)
        invalidate <= 1'b0;
      if (write_depth)
        il_depth <= access_write_data[3:0];
      error <= error_set | (error & ~error_clear);
    end
  end

  // read mux
  wire [31:0] status = {12'd0, entry_busy, slot_free, table_full, invalidate, echo_seen, sweep_running};
  wire        counter_window = (access_address >= ADDRESS_LANES) & (access_address <= ADDRESS_LAST);
  wire [4:0]  counter_number = access_address[4:0] - 5'd8;

  always @(*) begin
    access_read_data = 32'd0;
    case (access_address)
      ADDRESS_ID:       access_read_data = 32'h57464531;
      ADDRESS_CTRL:     access_read_data = {30'd0, invalidate, run};
      ADDRESS_STATUS:   access_read_data = status;
      ADDRESS_IL_DEPTH: access_read_data = {28'd0, il_depth};
      ADDRESS_ERROR:    access_read_data = {21'd0, error};
      ADDRESS_DROPPED:  access_read_data = counters[32*22 +: 32];
      default: begin
        if (counter_window)
          access_read_data = counters[32*counter_number +: 32];
      end
    endcase
  end

endmodule
