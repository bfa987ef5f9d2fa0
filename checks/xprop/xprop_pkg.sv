package xprop_pkg;

  // set by the testbench while every reset is asserted
  bit reset_window = 1'b0;
  int gate_faults = 0;
  int gates_seen = 0;

endpackage
