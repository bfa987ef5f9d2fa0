# a stand-in for the revised top, made from a copy of the routed base: the request pins on the west third of the
# south edge with their port buffers beside them, three data-path buffers one size up and a spare buffer added;
# the fillers are taken out and put back, and the wires are left as they were
read_db $::env(STAND_IN_INPUT)
set block [ord::get_db_block]
set database [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# request ports, south to north, and the buffer that each one reaches
set ports {}
foreach bterm [$block getBTerms] {
    if {[string match req_* [$bterm getName]]} {
        lappend ports [list [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin] $bterm]
    }
}
set ports [lmap pair [lsort -integer -index 0 $ports] {lindex $pair 1}]
set buffers [lmap bterm $ports {[lindex [[$bterm getNet] getITerms] 0] getInst}]

remove_fillers

# pins at a pitch of eight M5 tracks from 10 um on
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set origin [lindex [$grid getGridX] 0]
set pitch [expr {8 * ([lindex [$grid getGridX] 1] - $origin)}]
set x [expr {$origin + (round(10 * $dbu) - $origin) / $pitch * $pitch}]
foreach bterm $ports {
    place_pin -pin_name [$bterm getName] -layer M5 -location [list [expr {double($x) / $dbu}] 0] \
        -pin_size {0.024 0.084} -force_to_die_boundary
    incr x $pitch
}
puts "stand-in: [llength $ports] request pins on the south edge"

# port buffers to the first row under their pins, every other placed cell held
set row_y [[$block getCoreArea] yMin]
foreach bterm $ports buffer $buffers {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $row_y
}

# three data-path buffers one size up
set resized {}
set wider [$database findMaster BUFx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[llength $resized] == 3} break
    if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L" || [on_clock_net $inst] || $inst in $buffers} continue
    $inst swapMaster $wider
    lappend resized $inst
}
puts "stand-in: [join [lmap inst $resized {$inst getName}] {, }] resized to BUFx3"

# a spare buffer, unconnected, beside the first port buffer
set spare [odb::dbInst_create $block [$database findMaster BUFx2_ASAP7_75t_L] stand_in_spare]
$spare setLocation [expr {[lindex [[lindex $buffers 0] getLocation] 0] + round(5 * $dbu)}] $row_y
$spare setPlacementStatus PLACED
puts "stand-in: stand_in_spare added"

set moving [concat $buffers $resized [list $spare]]
set held {}
foreach inst [$block getInsts] {
    if {$inst ni $moving && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
write_db $::env(STAND_IN_OUTPUT)
