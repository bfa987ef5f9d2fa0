source flow/common/setup.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

# node buffer banks near the west edge, at mid-height so that the channel opens north and south
set banks [by_name [instances_of fakeram_256x64]]
if {[llength $banks] != [llength $bank_orientations]} {
    error "expected [llength $bank_orientations] node buffer banks, found [llength $banks]"
}
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_y [expr {($core_lly + $core_ury - $bank_height) / 2}]
set bank_y [expr {$core_lly + round(($bank_y - $core_lly) / $row_height) * $row_height}]
set bank_x [expr {$core_llx + $bank_west_gap}]
foreach bank $banks orientation $bank_orientations {
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation $orientation
    set bank_x [expr {[microns [[$bank getBBox] xMax]] + $bank_channel}]
}
set banks_east [microns [[[lindex $banks end] getBBox] xMax]]

# stacks: upright in one column at the middle of the lane east of the banks, pins facing west towards the walker
set stacks [by_name [instances_of fakeram_32x46]]
if {[llength $stacks] != 2} {
    error "expected two stacks, found [llength $stacks]"
}
set stack_height [microns [[[lindex $stacks 0] getMaster] getHeight]]
set free_left [expr {$banks_east + $macro_halo}]
set column_x [expr {($free_left + $core_urx) / 2}]
set column_y [expr {($core_lly + $core_ury) / 2 - $stack_height}]
set column_y [expr {$core_lly + floor(($column_y - $core_lly) / $row_height) * $row_height}]

# placement snaps pins to tracks, so the second stack starts a little above the first one's top
foreach stack $stacks {
    place_macro -macro_name [$stack getName] -location [list $column_x $column_y] -orientation R0
    set column_y [expr {[microns [[$stack getBBox] yMax]] + 0.5}]
}

foreach macro [concat $banks $stacks] {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$macro getName] [[$macro getMaster] getName] [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage
