source flow/common/setup.tcl

estimate_parasitics -placement
repair_timing -setup
# the kit's hold buffers give more delay a cell than plain buffers, so the hold repair alone may use them
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -placement
source flow/common/reports.tcl
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt

save_stage
