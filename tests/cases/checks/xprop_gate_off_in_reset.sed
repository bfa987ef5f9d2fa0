# the interaction-list output register's clock gate stays off in reset, so its reset never arrives
/u_output_gate/,/gated_clk/s/(sent | ~rst_n)/(sent)/
