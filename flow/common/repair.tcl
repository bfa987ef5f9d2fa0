source flow/common/setup.tcl

estimate_parasitics -placement

# a buffer at every port that switches; scan_en is held by case analysis and has its own tree
buffer_ports -buffer_cell $port_buffer
# a speed grade may keep each port buffer in the region under its pin, beside the pin
if {[info exists port_buffers_in_regions] && $port_buffers_in_regions} {
    source flow/common/regions.tcl
    puts "port buffers in a region's group: [join_port_buffers_to_regions]"
}
repair_design

global_connect
check_supply_pins

save_stage
