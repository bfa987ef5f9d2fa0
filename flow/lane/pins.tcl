source flow/common/setup.tcl

set die [$block getDieArea]
set die_height [microns [$die yMax]]

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# clock at the middle of the west edge
place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

# west edge, by interface from south to north: test and reset, events and status, fill
set test_ports [concat [ports rst_n] [ports scan_*]]
set event_ports [concat [ports evt_*] [ports slot_free*] [ports cfg_*] [ports cnt_*]]
set fill_ports [ports fill_*]
set test_top [expr {0.15 * $die_height}]
set event_top [expr {0.40 * $die_height}]
set fill_top [expr {0.95 * $die_height}]
set_io_pin_constraint -pin_names $test_ports -region left:0-$test_top
set_io_pin_constraint -pin_names $event_ports -region left:$test_top-$event_top
set_io_pin_constraint -pin_names $fill_ports -region left:$event_top-$fill_top
set_io_pin_constraint -pin_names [ports fill_data*] -group -order

# east edge: interaction list
set_io_pin_constraint -pin_names [ports il_*] -region right:*
set_io_pin_constraint -pin_names [ports il_data*] -group -order

# a speed grade places every pin where its release has it (pin_file), else the pin placer does
if {[info exists pin_file]} {
    source flow/common/pin_file.tcl
    place_pins_from_file $pin_file
} else {
    place_pins -hor_layers $pin_layer -ver_layers M5 -corner_avoidance 2
}

# the interaction-list registers line the east edge, beside the top's port buffers
source flow/common/regions.tcl
set core [$block getCoreArea]
lassign [pin_span {il_*} y] low high
set low [expr {max([microns [$core yMin]], $low - $edge_register_margin)}]
set high [expr {min([microns [$core yMax]], $high + $edge_register_margin)}]
set east [microns [$core xMax]]
keep_in_region east_registers [port_registers {il_*}] [list [expr {$east - $edge_register_depth}] $low $east $high]

save_stage
