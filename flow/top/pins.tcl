source flow/common/setup.tcl
source flow/common/regions.tcl

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc lanes {} {
    lmap pair [lsort -dictionary -index 0 [lmap inst [instances_of wfe_lane] {list [$inst getName] $inst}]] {lindex $pair 1}
}
set strip_east [microns [[[lindex [lanes] 0] getBBox] xMin]]

# core clock and reset on the north edge, where the west strip meets the lanes
place_pin -pin_name clk -layer M5 -location [list $strip_east $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports rst_n] -region top:[expr {$strip_east - 8}]-[expr {$strip_east - 2}]

# APB on the west third of the north edge, scan between it and the clock
set apb_ports [concat [ports pclk] [ports presetn] [ports psel] [ports penable] [ports pwrite] [ports paddr*] [ports pwdata*] \
    [ports prdata*] [ports pready] [ports pslverr]]
set scan_west [expr {$strip_east - 30}]
set_io_pin_constraint -pin_names $apb_ports -region top:2-[expr {$scan_west - 2}]
set_io_pin_constraint -pin_names [concat [ports scan_en] [ports scan_in*] [ports scan_out*]] -region top:$scan_west-[expr {$strip_east - 10}]

# response at the middle of the west edge, request at its south end
set middle [expr {$die_height / 2}]
set_io_pin_constraint -pin_names [concat [ports rsp_valid] [ports rsp_ready] [ports rsp_data*]] \
    -region left:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [ports rsp_data*] -group -order
set_io_pin_constraint -pin_names [concat [ports req_valid] [ports req_ready] [ports req_data*]] \
    -region left:2-[expr {$request_band}]

# each interaction list on the east edge, opposite its lane
foreach lane [lanes] {
    regexp {([0-9]+)$} [$lane getName] -> index
    set box [$lane getBBox]
    set_io_pin_constraint -pin_names [ports il${index}_*] -region right:[microns [$box yMin]]-[microns [$box yMax]]
    set_io_pin_constraint -pin_names [ports il${index}_data*] -group -order
}

# every pin from the pin file where the settings name one, else the pin placer
if {[info exists pin_file]} {
    source flow/common/pin_file.tcl
    place_pins_from_file $pin_file
} else {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# port registers: response at the west edge, request in the south-west corner, APB under its pins
lassign [pin_span {rsp_*} y] low high
keep_in_region response_registers [port_registers {rsp_*}] \
    [list $core_llx [expr {$low - $edge_register_margin}] [expr {$core_llx + $edge_register_depth}] [expr {$high + $edge_register_margin}]]
keep_in_region request_registers [port_registers {req_*}] \
    [list $core_llx $core_lly [expr {min($core_llx + 3 * $request_band, $strip_east)}] [expr {$core_lly + $request_band}]]
keep_in_region apb_registers [port_registers {psel penable pwrite paddr* pwdata* prdata* pready pslverr}] \
    [list $core_llx [expr {$core_ury - $apb_band}] $strip_east $core_ury]

# each lane's crossbar and event registers beside its west edge
foreach lane [lanes] {
    set box [$lane getBBox]
    keep_in_region [$lane getName]_registers [pin_registers $lane] \
        [list [expr {[microns [$box xMin]] - $edge_register_depth}] [microns [$box yMin]] [microns [$box xMin]] [microns [$box yMax]]]
}

save_stage
