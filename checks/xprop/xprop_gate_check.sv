// bound into every clock gate wrapper: a gate must pass the clock while the resets are asserted, so that
// the registers behind it take their reset
module xprop_gate_check (
  input wire clk,
  input wire enable
);

  bit counted = 1'b0;

  always @(posedge clk) begin
    if (xprop_pkg::reset_window) begin
      if (!counted) begin
        counted = 1'b1;
        xprop_pkg::gates_seen++;
      end
      if (enable !== 1'b1) begin
        xprop_pkg::gate_faults++;
        $error("clock gate %m is not enabled during reset (enable %b)", enable);
      end
    end
  end

endmodule

bind wfe_clock_gate xprop_gate_check u_reset_check (.clk(clk), .enable(enable));
