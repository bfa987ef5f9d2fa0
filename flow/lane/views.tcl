source flow/common/setup.tcl

# One corner a session, from the routed database and its extracted parasitics. With several corners loaded, the
# fast view would get the slow clock-to-output. TIMING_VIEW drops the board drivers at the ports, which the top
# counts itself.
read_spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $::env(VIEW_FOLDER)/${level}_$corner.lib
report_clock_latency > $build/reports/views_$corner.latency.rpt

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/$level.lef
}
