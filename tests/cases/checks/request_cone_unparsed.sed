# a register declaration, which no netlist holds and the check does not read
/^endmodule/i\
  reg stray;
