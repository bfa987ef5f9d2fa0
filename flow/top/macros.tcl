source flow/common/setup.tcl

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1}
}

proc report_macro {macro} {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "macro %s %s %s at %.3f %.3f to %.3f %.3f" [$macro getName] [[$macro getMaster] getName] [$macro getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# lanes: one column against the east strip, u_lane0 to the north, the spare height at both ends
set lanes [by_name [instances_of wfe_lane]]
set lane_width [microns [[[lindex $lanes 0] getMaster] getWidth]]
set lane_height [microns [[[lindex $lanes 0] getMaster] getHeight]]
set lane_x [expr {$core_urx - $east_strip - $lane_width}]
set column_end [expr {($core_ury - $core_lly - 4 * $lane_height - 3 * $lane_channel) / 2}]
set lane_y [expr {$core_ury - $column_end - $lane_height}]
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0
    report_macro $lane
    set lane_y [expr {[microns [[$lane getBBox] yMin]] - $lane_channel - $lane_height}]
}

# the channels between lanes hold no cells
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
    set top_box [$upper getBBox]
    set bottom_box [$lower getBBox]
    create_blockage -region [list [microns [$top_box xMin]] [microns [$bottom_box yMax]] [microns [$top_box xMax]] [microns [$top_box yMin]]]
}

# cache macros, upright in two columns whose pins face one channel: the west column MY, the east column R0
# data macros at the north and south ends of both columns, the tag macro at the middle of the east column
set cache_macros [instances_of fakeram_256x128]
set tags [lmap macro $cache_macros {expr {[string match $tag_macro_pattern [$macro getName]] ? $macro : [continue]}}]
set data [by_name [lmap macro $cache_macros {expr {[string match $tag_macro_pattern [$macro getName]] ? [continue] : $macro}}]]
if {[llength $tags] != 1 || [llength $data] != 4} {
    error "expected one tag macro and four data macros, found [llength $tags] and [llength $data]"
}
set macro_width [microns [[[lindex $data 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $data 0] getMaster] getHeight]]
set north_y [expr {$core_ury - $apb_band - $macro_height}]
set south_y [expr {$core_lly + $request_band}]
set middle_y [expr {($south_y + $north_y) / 2}]
set east_column_x [expr {$core_llx + $macro_width + $macro_channel}]
set placements [list \
    [lindex $data 0] $core_llx $north_y MY \
    [lindex $data 1] $east_column_x $north_y R0 \
    [lindex $tags 0] $east_column_x $middle_y R0 \
    [lindex $data 2] $core_llx $south_y MY \
    [lindex $data 3] $east_column_x $south_y R0]
foreach {macro x y orientation} $placements {
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
    report_macro $macro
}

save_stage
