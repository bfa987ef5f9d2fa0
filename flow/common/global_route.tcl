source flow/common/setup.tcl

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -congestion_report_file $build/reports/$stage.congestion.rpt -verbose

# repair on the routes' parasitics, then route the touched nets again
estimate_parasitics -global_routing
global_route -start_incremental

# Design rules are repaired only where a limit is broken. On nets that met theirs, the router's repair put 6,900
# buffers into the top's west strip for a margin that no limit asks for.
set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "limits broken on the global routes: $broken"
if {$broken > 0} {
    repair_design
}
repair_timing -setup
# the kit's hold buffers give more delay a cell than plain buffers, so the hold repair alone may use them
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
global_connect
check_supply_pins

estimate_parasitics -global_routing
source flow/common/reports.tcl
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt

save_stage
