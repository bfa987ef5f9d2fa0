# the first scan flop of the netlist takes a constant on its scan input, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
