source flow/common/setup.tcl

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# the taller of the lane column and the east cache column sets the height; the west strip, a lane and the
# east strip set the width
set lanes [instances_of wfe_lane]
if {[llength $lanes] != 4} {
    error "expected four lanes, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_column [expr {4 * $lane_height + 3 * $lane_channel + 2 * $column_ends}]
set cache_master [[lindex [instances_of fakeram_256x128] 0] getMaster]
set cache_column [expr {$apb_band + $request_band + 3 * [microns [$cache_master getHeight]] + 2 * $macro_gap}]
set core_height [expr {ceil(max($lane_column, $cache_column) / $row_height) * $row_height}]
set core_width [expr {ceil(($west_strip + $lane_width + $east_strip) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros and lanes %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage
