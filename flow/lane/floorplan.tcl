source flow/common/setup.tcl

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# the upright node buffer sets the core's height; the die is twice as wide as it is high
set node_buffers [instances_of fakeram_256x128]
if {[llength $node_buffers] != 1} {
    error "expected one node buffer, found [llength $node_buffers]"
}
set node_buffer_height [microns [[[lindex $node_buffers 0] getMaster] getHeight]]
set core_height [expr {ceil($node_buffer_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {ceil(($aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]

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
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage
