source flow/common/setup.tcl

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# cells and macros of the netlist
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

# the core holds them at the starting utilization, in a die $aspect times as wide as it is high,
# unless the settings fix the core, as a speed grade does that keeps its release's outline
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_target [expr {($cell_area + $macro_area) / ($utilization / 100.0)}]
    set sum [expr {2 * $core_margin * ($aspect + 1)}]
    set die_height [expr {($sum + sqrt($sum * $sum - 4 * $aspect * (4 * $core_margin * $core_margin - $core_target))) / (2 * $aspect)}]
    set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
    set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]
}
set die_height [expr {$core_height + 2 * $core_margin}]
set die_width [expr {$core_width + 2 * $core_margin}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage
