source flow/common/setup.tcl

# clock wires go on M5, at 19 ohm/um against the platform's estimate of 51
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# port budgets count from the tree's mean arrival, so the constraints are read again over the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_supply_pins

estimate_parasitics -placement
source flow/common/reports.tcl
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt

save_stage
