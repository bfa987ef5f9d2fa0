source flow/common/setup.tcl

# One corner a session, because with several corners loaded the fast model takes the slow clock-to-output.
# TIMING_VIEW leaves the port drivers out, which the chip counts itself.
read_spef $::env(VIEW_SPEF)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner $::env(VIEW_LIB)
report_clock_latency > $::env(VIEW_LATENCY)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
