source flow/common/setup.tcl
source eco/settings.tcl

# the revision is written beside the base, never over it
set build $::env(ECO_FOLDER)
file mkdir $build/reports

foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]

proc request_ports {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[string match req_* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}

proc pin_box {bterm} {
    set pin [lindex [$bterm getBPins] 0]
    return [lindex [$pin getBoxes] 0]
}

# every cell that the edits may touch: the request ports' buffers
proc port_buffer {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "[$bterm getName] reaches [llength $iterms] cell pins, expected its port buffer alone"
    }
    return [[lindex $iterms 0] getInst]
}

set ports [request_ports]
if {[llength $ports] != $request_port_count} {
    error "expected $request_port_count request ports, found [llength $ports]"
}

# the port order along the edge stays as it was, south to north becoming west to east
set ordered [lsort -integer -index 0 [lmap bterm $ports {list [[pin_box $bterm] yMin] $bterm}]]
set ports [lmap pair $ordered {lindex $pair 1}]

# the pins are centred on the port buffers, within the west third of the south edge
set buffers [lmap bterm $ports {port_buffer $bterm}]
set centre 0.0
foreach buffer $buffers {
    set centre [expr {$centre + [microns [lindex [$buffer getLocation] 0]]}]
}
set centre [expr {$centre / [llength $buffers]}]
set span [expr {($request_port_count - 1) * $request_pin_pitch}]
set first_x [expr {max($request_pin_edge_margin, $centre - $span / 2)}]
set first_x [expr {min($first_x, $die_width / 3 - $request_pin_edge_margin - $span)}]
# revised pins fixed by the settings
if {[info exists request_pin_first_x]} {
    set first_x $request_pin_first_x
}
set track_origin [microns [lindex [[$block findTrackGrid [$tech findLayer $request_pin_layer]] getGridX] 0]]
set first_x [expr {$track_origin + round(($first_x - $track_origin) / $request_pin_pitch) * $request_pin_pitch}]
puts [format "request pins: %d on %s from x = %.3f um at a pitch of %.3f um, centred on the port buffers at %.3f um" \
    [llength $ports] $request_pin_layer $first_x $request_pin_pitch $centre]

remove_fillers
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -start_incremental

# request pins to the south edge
set x $first_x
foreach bterm $ports {
    place_pin -pin_name [$bterm getName] -layer $request_pin_layer -location [list $x 0] \
        -pin_size $request_pin_size -force_to_die_boundary
    set x [expr {$x + $request_pin_pitch}]
}

# port buffers beside their new pins, every other cell held where it is
set held {}
foreach inst [$block getInsts] {
    if {[$inst getName] in [lmap buffer $buffers {$buffer getName}]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# The detailed placer keeps a cell out of every region whose group it is not in, and the request registers' region
# in the south-west corner holds the new pins. Outside that group a buffer lands above the region, 25 um and more
# from its pin, so each buffer joins the group of the region under its pin.
set row_y [[$block getCoreArea] yMin]
set joined 0
foreach bterm $ports buffer $buffers {
    set pin_x [expr {([[pin_box $bterm] xMin] + [[pin_box $bterm] xMax]) / 2}]
    $buffer setLocation $pin_x $row_y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$pin_x >= [$box xMin] && $pin_x < [$box xMax] && $row_y >= [$box yMin] && $row_y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $buffer
                incr joined
            }
        }
    }
}
puts "port buffers in a region's group: $joined"
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the wires of every net whose pins moved are routed again
set touched {}
foreach bterm $ports buffer $buffers {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets routed again: [llength $touched]"
global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
global_connect
check_supply_pins

estimate_parasitics -global_routing
source flow/common/reports.tcl

save_stage
