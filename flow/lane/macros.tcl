source flow/common/setup.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# node buffer against the west edge, its pins facing the lane
set node_buffer [lindex [instances_of fakeram_256x128] 0]
place_macro -macro_name [$node_buffer getName] -location [list $core_llx $core_lly] -orientation $node_buffer_orientation

# stacks: upright in one column at the middle of the lane east of the node buffer, pins facing west towards the walker
set stacks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of fakeram_32x46]]
if {[llength $stacks] != 2} {
    error "expected two stacks, found [llength $stacks]"
}
set stack_height [microns [[[lindex $stacks 0] getMaster] getHeight]]
set free_left [expr {[microns [[$node_buffer getBBox] xMax]] + $macro_halo}]
set column_x [expr {($free_left + $core_urx) / 2}]
set column_y [expr {($core_lly + $core_ury) / 2 - $stack_height}]
set column_y [expr {$core_lly + floor(($column_y - $core_lly) / $row_height) * $row_height}]

# placement snaps pins to tracks, so the second stack starts a little above the first one's top
foreach stack $stacks {
    place_macro -macro_name [$stack getName] -location [list $column_x $column_y] -orientation R0
    set column_y [expr {[microns [[$stack getBBox] yMax]] + 0.5}]
}

foreach macro [concat [list $node_buffer] $stacks] {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$macro getName] [[$macro getMaster] getName] [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

save_stage
