# a copy of the placed lane with one fault for each floorplan item that a placement can break
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc first_of {pattern} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "no instance of $pattern"
}

# the west node buffer bank turned with its pins against the west edge of the die
set bank [first_of fakeram_256x64]
set corner [list [[$bank getBBox] xMin] [[$bank getBBox] yMin]]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MY" : "R0"}]
$bank setLocation {*}$corner
puts "fault: [$bank getName] turned to [$bank getOrient]"

# an interaction-list pin on the west edge
place_pin -pin_name il_valid -layer M6 -location [list 0 [expr {0.2 * [[$block getDieArea] yMax] / $dbu}]] -force_to_die_boundary
puts "fault: il_valid moved to the west edge"

# a buffer beside a stack, inside its halo
set stack [first_of fakeram_32x46]
set buffer [first_of BUFx2*]
$buffer setLocation [expr {[[$stack getBBox] xMax] + round(0.5 * $dbu)}] [[$stack getBBox] yMin]
puts "fault: [$buffer getName] placed 0.5 um east of [$stack getName]"

# a scan input left open, which cuts its chain
set flop [first_of SDFH*]
[$flop findITerm SI] disconnect
puts "fault: SI of [$flop getName] disconnected"

# the database routes one layer higher than the lane may
$block setMaxRoutingLayer [expr {[$block getMaxRoutingLayer] + 1}]
puts "fault: maximum routing layer raised to level [$block getMaxRoutingLayer]"

write_db $::env(BAD_OUTPUT)
