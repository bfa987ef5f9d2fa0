set report $build/reports/$stage

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# utilization counts cells, taps and macros over the core, without fill
set cells 0
set hold_buffers 0
set slvt 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_buffers
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# setup at the slow corner and hold at the fast one, where both are loaded
set slow_scene {}
set fast_scene {}
if {[info exists ::env(PNR_FAST_LIBS)]} {
    set slow_scene {-scene slow}
    set fast_scene {-scene fast}
}
set lines [list \
    "stage $stage" \
    [format "worst setup slack %.1f ps" [sta::worst_slack -max {*}$slow_scene]] \
    [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max {*}$slow_scene]] \
    [format "worst hold slack %.1f ps" [sta::worst_slack -min {*}$fast_scene]] \
    [format "total negative hold slack %.1f ps" [sta::total_negative_slack -min {*}$fast_scene]] \
    [format "worst hold slack at the slow corner %.1f ps" [sta::worst_slack -min {*}$slow_scene]] \
    [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]] \
    "hold buffers $hold_buffers" \
    [format "standard cell area %.0f um2" $cell_area] \
    [format "core %.2f x %.2f um, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] [expr {100 * $placed_area / $core_area}]]]
set summary [open $report.summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
