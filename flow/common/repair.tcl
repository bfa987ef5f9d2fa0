source flow/common/setup.tcl

estimate_parasitics -placement

# a buffer at every port that switches; scan_en is held by case analysis and has its own tree
buffer_ports -buffer_cell $port_buffer
repair_design

global_connect
check_supply_pins

save_stage
