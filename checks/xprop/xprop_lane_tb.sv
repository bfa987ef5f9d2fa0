module xprop_lane_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_kind = 2'd0;
  logic [1:0]   fill_slots = 2'd0;
  logic [7:0]   fill_index = 8'd0;
  logic [127:0] fill_data = 128'd0;
  logic         il_credit = 1'b0;
  logic [3:0]   cfg_il_depth = 4'd8;
  logic [1:0]   scan_in = 2'd0;
  logic         scan_en = 1'b0;
  wire          evt_valid;
  wire          evt_kind;
  wire          evt_slot;
  wire [23:0]   evt_node;
  wire [2:0]    evt_count;
  wire [1:0]    slot_free;
  wire          cnt_visit;
  wire          cnt_miss;
  wire          cnt_entry;
  wire          cnt_group;
  wire          cnt_credit_error;
  wire          cnt_overflow;
  wire          il_valid;
  wire [127:0]  il_data;
  wire [1:0]    scan_out;

  wfe_lane dut (.*);

  always #0.625 clk = ~clk;

  // root 0x000123: index 0x23, tag 0x0001; a leaf whose threshold opens every member
  localparam logic [23:0] ROOT = 24'h000123;
  localparam logic [15:0] GROUP = 16'h0A5C;
  localparam logic [47:0] CENTER = {16'h4000, 16'h3000, 16'h2000};

  int cycle = 0;
  int errors = 0;
  int events = 0;
  int entries = 0;
  bit checking = 1'b0;

  // control outputs must be known from the fourth cycle of reset on; an event or entry must carry known fields
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if ($isunknown({evt_valid, il_valid, slot_free, cnt_visit, cnt_miss, cnt_entry, cnt_group,
                      cnt_credit_error, cnt_overflow})) begin
        errors++;
        $error("cycle %0d: unknown control output: evt_valid %b il_valid %b slot_free %b cnt %b%b%b%b%b%b",
               cycle, evt_valid, il_valid, slot_free, cnt_visit, cnt_miss, cnt_entry, cnt_group,
               cnt_credit_error, cnt_overflow);
      end
      if (evt_valid === 1'b1) begin
        events++;
        if ($isunknown({evt_kind, evt_slot, evt_node, evt_count})) begin
          errors++;
          $error("cycle %0d: event with unknown fields: kind %b slot %b node %h count %b",
                 cycle, evt_kind, evt_slot, evt_node, evt_count);
        end
      end
      if (il_valid === 1'b1) begin
        entries++;
        if ($isunknown(il_data)) begin
          errors++;
          $error("cycle %0d: interaction-list entry with unknown bits: %h", cycle, il_data);
        end
      end
    end
  end

  task automatic fill(input logic [1:0] kind, input logic [1:0] slots, input logic [7:0] index,
                      input logic [127:0] data);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_kind = kind;
    fill_slots = slots;
    fill_index = index;
    fill_data = data;
    @(negedge clk);
    fill_valid = 1'b0;
    fill_kind = 2'd0;
    fill_slots = 2'd0;
    fill_index = 8'd0;
    fill_data = 128'd0;
  endtask

  task automatic wait_event(input string what, input int limit);
    int waited = 0;
    while (evt_valid !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (evt_valid !== 1'b1) begin
      errors++;
      $error("no %s event within %0d cycles", what, limit);
    end
    @(negedge clk);
  endtask

  // credits come back a few cycles after each entry
  always @(posedge clk) begin
    il_credit <= il_valid === 1'b1;
  end

  logic [767:0] members;
  logic [127:0] record;

  initial begin
    // core reset with the lane's inputs idle, every register and macro word unknown
    repeat (3) @(negedge clk);
    checking = 1'b1;
    xprop_pkg::reset_window = 1'b1;
    repeat (8) @(negedge clk);
    xprop_pkg::reset_window = 1'b0;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);

    // one group into slot 0: header, then the six member words
    for (int member = 0; member < 16; member++) begin
      members[48*member +: 48] = CENTER + {16'(member), 16'(member * 3), 16'(member * 5)};
    end
    fill(2'd1, 2'b01, 8'd0, {72'd0, 16'hFFFF, ROOT, GROUP});
    for (int word = 0; word < 6; word++) begin
      fill(2'd2, 2'b01, 8'(word), members[128*word +: 128]);
    end

    // the root misses in the empty node buffer
    wait_event("miss", 100);

    // its record wakes the slot; the group ends after a leaf entry
    record = '0;
    record[47:0] = CENTER;
    record[63:48] = 16'h1234;
    record[79:64] = 16'hFFFF;
    record[111] = 1'b1;
    record[127:112] = ROOT[23:8];
    fill(2'd0, 2'b01, ROOT[7:0], record);
    wait_event("done", 200);
    repeat (40) @(negedge clk);

    if (events < 2 || entries < 2) begin
      errors++;
      $error("the walk did not finish: %0d events and %0d entries", events, entries);
    end
    if (xprop_pkg::gates_seen == 0) begin
      errors++;
      $error("no clock gate was seen during reset");
    end
    if (errors == 0 && xprop_pkg::gate_faults == 0) begin
      $display("RESULT PASS no unknown control output in %0d cycles from reset (%0d events, %0d entries), %0d clock gates enabled in reset",
               cycle, events, entries, xprop_pkg::gates_seen);
    end else begin
      $display("RESULT FAIL %0d unknown values or missing steps in %0d cycles from reset, %0d clock-gate cycles off in reset",
               errors, cycle, xprop_pkg::gate_faults);
    end
    $finish;
  end

endmodule
