# a copy of a revision with one pin moved 2 um along its edge, and at the top one request pin moved east out of
# the west third of the south edge
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

proc first_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no pin $name"
    }
    lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

# the pin keeps its layer and size
proc move_pin {name x y} {
    set box [first_box $name]
    set size [list [expr {double([$box dx]) / $::dbu}] [expr {double([$box dy]) / $::dbu}]]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $y] -pin_size $size \
        -force_to_die_boundary
}

set name [dict get {wfe_top rsp_valid wfe_lane il_valid} [$block getName]]
set box [first_box $name]
move_pin $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + 2.0}]
puts "fault: $name moved 2 um north"

if {[$block getName] eq "wfe_top"} {
    set x [expr {([$die xMax] - [$die xMin]) / 2.0 / $dbu}]
    move_pin {req_data[0]} $x 0
    puts "fault: req_data\[0\] moved to x = [format %.2f $x] um on the south edge"
}

write_db $::env(BAD_OUTPUT)
