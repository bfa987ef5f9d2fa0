# a copy of the placed top with one fault for each item of the top's own floorplan
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# the lowest lane moved 8 um south, which widens its channel to 14 um
set lane [$block findInst u_lane3]
$lane setPlacementStatus PLACED
$lane setLocation [[$lane getBBox] xMin] [expr {[[$lane getBBox] yMin] - round(8 * $dbu)}]
puts "fault: u_lane3 moved 8 um south"

# a buffer in the channel between the first two lanes
set upper [[$block findInst u_lane0] getBBox]
foreach inst [$block getInsts] {
    if {[string match BUFx2* [[$inst getMaster] getName]]} break
}
$inst setLocation [expr {[$upper xMin] + round(20 * $dbu)}] [expr {[$upper yMin] - round(3 * $dbu)}]
puts "fault: [$inst getName] placed in the channel below u_lane0"

# an APB pin beyond the west third of the north edge
place_pin -pin_name psel -layer M5 -location [list [expr {0.8 * [$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] \
    -force_to_die_boundary
puts "fault: psel moved to the east part of the north edge"

# lane 2's second chain cut off from its scan input
[[$block findInst u_lane2] findITerm {scan_in[1]}] disconnect
puts "fault: u_lane2 scan_in\[1\] disconnected"

write_db $::env(BAD_OUTPUT)
