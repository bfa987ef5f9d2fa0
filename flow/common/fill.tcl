source flow/common/setup.tcl

# plain fillers only, because decap cells added after routing can break spacing to the wires beside them
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

save_stage
