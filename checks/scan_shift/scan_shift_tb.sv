module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN = 256;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (.*);

  // shift clock of 10 ns
  always #5 clk = ~clk;

  logic [CHAINS-1:0] driven [$];
  logic [CHAINS-1:0] seen [$];

  // one cycle: the output after the last edge is recorded, then the next bit is driven
  task automatic shift(input logic [CHAINS-1:0] bits);
    @(negedge clk);
    seen.push_back(scan_out);
    driven.push_back(bits);
    scan_in = bits;
  endtask

  int flops;
  int limit;
  int pulse_cycle;
  int pattern_start;
  int length [CHAINS];
  logic steady [CHAINS];
  int total;
  int errors;

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("RESULT FAIL no +flops=N given");
      $fatal(1, "no scan flop count");
    end
    limit = flops + 16;

    // flush: zeros through every chain, so each register and output is known
    repeat (limit) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      steady[chain] = seen[$][chain];
      length[chain] = 0;
    end

    // a single one shows each chain's length
    pulse_cycle = driven.size();
    shift('1);
    repeat (limit) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = pulse_cycle + 1; cycle < seen.size() && length[chain] == 0; cycle++) begin
        if (seen[cycle][chain] !== steady[chain]) begin
          length[chain] = cycle - pulse_cycle;
        end
      end
    end

    // random bits must come out unchanged or inverted, one chain length later
    pattern_start = driven.size();
    repeat (limit + PATTERN) shift(CHAINS'($urandom()));

    errors = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      if ($isunknown(steady[chain])) begin
        $display("chain %0d: scan_out[%0d] still unknown after %0d shifts", chain, chain, limit);
        errors++;
        continue;
      end
      if (length[chain] == 0) begin
        $display("chain %0d: a one shifted in never reached scan_out[%0d] in %0d shifts", chain, chain, limit);
        errors++;
        continue;
      end
      for (int cycle = pattern_start + length[chain]; cycle < pattern_start + length[chain] + PATTERN; cycle++) begin
        if (seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ steady[chain])) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        $display("chain %0d: %0d registers, %0d of %0d pattern bits wrong", chain, length[chain], wrong, PATTERN);
        errors++;
        continue;
      end
      $display("chain %0d: %0d registers, %s, %0d pattern bits through", chain, length[chain],
               steady[chain] ? "inverting" : "not inverting", PATTERN);
      total += length[chain];
    end
    if (errors == 0 && total != flops) begin
      $display("chains hold %0d registers, the netlist %0d scan flops", total, flops);
      errors++;
    end

    if (errors == 0) begin
      $display("RESULT PASS %0d chains, %0d of %0d scan flops shifted through", CHAINS, total, flops);
    end else begin
      $display("RESULT FAIL %0d faults in %0d chains", errors, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
