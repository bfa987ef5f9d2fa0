module xprop_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rsp_valid = 1'b0;
  logic [255:0] rsp_data = 256'd0;
  logic         req_ready = 1'b1;
  logic         il0_credit = 1'b0;
  logic         il1_credit = 1'b0;
  logic         il2_credit = 1'b0;
  logic         il3_credit = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = 12'd0;
  logic [31:0]  pwdata = 32'd0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = 12'd0;
  wire          rsp_ready;
  wire          req_valid;
  wire [63:0]   req_data;
  wire          il0_valid;
  wire          il1_valid;
  wire          il2_valid;
  wire          il3_valid;
  wire [127:0]  il0_data;
  wire [127:0]  il1_data;
  wire [127:0]  il2_data;
  wire [127:0]  il3_data;
  wire [31:0]   prdata;
  wire          pready;
  wire          pslverr;
  wire [11:0]   scan_out;

  wfe_top dut (.*);

  always #0.625 clk = ~clk;
  always #5 pclk = ~pclk;

  // the one group answered: a root leaf whose threshold opens every member
  localparam logic [23:0] ROOT = 24'h000345;
  localparam logic [15:0] GROUP = 16'h0C3A;
  localparam logic [47:0] CENTER = {16'h4000, 16'h3000, 16'h2000};
  localparam int CYCLE_LIMIT = 4000;

  int cycle = 0;
  int errors = 0;
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int markers = 0;
  int group_requests = 0;
  int fetches = 0;
  int entries = 0;
  bit answered = 1'b0;
  wire [3:0] il_valid = {il3_valid, il2_valid, il1_valid, il0_valid};
  wire [511:0] il_data = {il3_data, il2_data, il1_data, il0_data};

  // control outputs must be known from the fourth edge of each reset on; requests and entries must carry known bits
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (core_checking) begin
      if ($isunknown({rsp_ready, req_valid, il_valid})) begin
        errors++;
        $error("cycle %0d: unknown control output: rsp_ready %b req_valid %b il_valid %b",
               cycle, rsp_ready, req_valid, il_valid);
      end
      if (req_valid === 1'b1 && $isunknown(req_data)) begin
        errors++;
        $error("cycle %0d: request with unknown bits: %h", cycle, req_data);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (il_valid[lane] === 1'b1 && $isunknown(il_data[128*lane +: 128])) begin
          errors++;
          $error("cycle %0d: lane %0d entry with unknown bits: %h", cycle, lane, il_data[128*lane +: 128]);
        end
      end
    end
    if (apb_checking && $isunknown({pready, pslverr})) begin
      errors++;
      $error("cycle %0d: unknown APB output: pready %b pslverr %b", cycle, pready, pslverr);
    end
  end

  // network stop: answers the marker, the first group request and every node fetch, in order
  logic [255:0] flits [$];

  task automatic answer_group(input logic [1:0] lane, input logic slot);
    logic [767:0] members;
    logic [255:0] flit;
    for (int member = 0; member < 16; member++) begin
      members[48*member +: 48] = CENTER + {16'(member), 16'(member * 3), 16'(member * 5)};
    end
    flit = '0;
    flit[255] = 1'b1;
    flit[254:253] = 2'd1;
    flit[252:251] = lane;
    flit[250] = slot;
    flit[249:234] = GROUP;
    flit[233:210] = ROOT;
    flit[209:194] = 16'hFFFF;
    flit[143:0] = members[143:0];
    flits.push_back(flit);
    for (int body = 0; body < 3; body++) begin
      flit = '0;
      for (int place = 0; place < 5; place++) begin
        if (3 + 5 * body + place < 16) begin
          flit[48*place +: 48] = members[48*(3 + 5*body + place) +: 48];
        end
      end
      flits.push_back(flit);
    end
  endtask

  task automatic answer_fetch(input logic [2:0] entry, input logic [23:0] first, input logic [2:0] count_m1);
    logic [255:0] flit;
    logic [111:0] record;
    flit = '0;
    flit[255] = 1'b1;
    flit[254:253] = 2'd0;
    flit[252:250] = entry;
    flit[249:226] = first;
    flit[225:223] = count_m1;
    flit[222] = 1'b1;
    flits.push_back(flit);
    for (int index = 0; index <= count_m1; index++) begin
      record = '0;
      record[47:0] = CENTER;
      record[63:48] = 16'h1234 + 16'(index);
      record[79:64] = 16'hFFFF;
      record[111] = 1'b1;
      if (index % 2 == 0) begin
        flit = '0;
      end
      flit[112*(index % 2) +: 112] = record;
      if (index % 2 == 1 || index == count_m1) begin
        flits.push_back(flit);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && req_valid === 1'b1 && req_ready) begin
      case (req_data[63:62])
        2'd0: begin
          fetches++;
          answer_fetch(req_data[61:59], req_data[58:35], req_data[34:32]);
        end
        2'd1: begin
          group_requests++;
          if (!answered) begin
            answered = 1'b1;
            answer_group(req_data[61:60], req_data[59]);
          end
        end
        2'd2: begin
          logic [255:0] echo;
          markers++;
          echo = '0;
          echo[255] = 1'b1;
          echo[254:253] = 2'd2;
          flits.push_back(echo);
        end
        default: begin
          errors++;
          $error("cycle %0d: request of kind 3: %h", cycle, req_data);
        end
      endcase
    end
    if (rsp_valid && rsp_ready === 1'b1) begin
      void'(flits.pop_front());
    end
  end

  always @(negedge clk) begin
    rsp_valid = rst_n && flits.size() > 0;
    rsp_data = flits.size() > 0 ? flits[0] : 256'd0;
  end

  // force pipelines return a credit for every entry
  always @(posedge clk) begin
    {il3_credit, il2_credit, il1_credit, il0_credit} <= il_valid & {4{rst_n}};
    for (int lane = 0; lane < 4; lane++) begin
      if (il_valid[lane] === 1'b1) begin
        entries++;
      end
    end
  end

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge pclk);
    psel = 1'b1;
    pwrite = 1'b1;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (pready !== 1'b1 && waited < 100);
    if (pready !== 1'b1 || pslverr !== 1'b0) begin
      errors++;
      $error("APB write of %h to %h ended with pready %b pslverr %b", data, address, pready, pslverr);
    end
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

  initial begin
    // both resets with the ports idle, every register and macro word unknown
    fork
      begin
        repeat (4) @(posedge clk);
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        apb_checking = 1'b1;
      end
    join
    xprop_pkg::reset_window = 1'b1;
    repeat (8) @(negedge clk);
    xprop_pkg::reset_window = 1'b0;
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;

    // the tag sweep runs first; the run bit lets the top ask for groups
    repeat (400) @(negedge clk);
    apb_write(12'h004, 32'd1);

    while (entries < 2 && cycle < CYCLE_LIMIT) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);

    if (markers != 1 || group_requests < 1 || fetches < 1 || entries < 2) begin
      errors++;
      $error("the walk did not finish: %0d markers, %0d group requests, %0d fetches, %0d entries",
             markers, group_requests, fetches, entries);
    end
    if (xprop_pkg::gates_seen == 0) begin
      errors++;
      $error("no clock gate was seen during reset");
    end
    if (errors == 0 && xprop_pkg::gate_faults == 0) begin
      $display("RESULT PASS no unknown control output in %0d cycles from reset (%0d fetches, %0d entries), %0d clock gates enabled in reset",
               cycle, fetches, entries, xprop_pkg::gates_seen);
    end else begin
      $display("RESULT FAIL %0d unknown values or missing steps in %0d cycles from reset, %0d clock-gate cycles off in reset",
               errors, cycle, xprop_pkg::gate_faults);
    end
    $finish;
  end

endmodule
