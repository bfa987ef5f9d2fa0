source flow/common/setup.tcl

# the database and DEF are written before extraction, which drops the router's patches
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/$stage.spef

# each corner reads the extraction for itself, as sign-off does
foreach corner {slow fast} {
    read_spef -corner $corner $build/$stage.spef
}

source flow/common/reports.tcl
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt
