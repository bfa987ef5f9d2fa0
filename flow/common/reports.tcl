set report $build/reports/$stage

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# utilization counts cells, taps and macros over the core
set cells 0
set slvt 0
set cell_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

set lines [list \
    "stage $stage" \
    [format "worst setup slack %.1f ps" [sta::worst_slack -max]] \
    [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max]] \
    [format "worst hold slack %.1f ps" [sta::worst_slack -min]] \
    [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]] \
    [format "standard cell area %.0f um2" $cell_area] \
    [format "core %.2f x %.2f um, utilization %.1f%%" [microns [$core dx]] [microns [$core dy]] [expr {100 * $placed_area / $core_area}]]]
set summary [open $report.summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
