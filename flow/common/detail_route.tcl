source flow/common/setup.tcl

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build/reports/$stage.drc.rpt -verbose 1

# the technology LEF of the kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $build/reports/$stage.antenna.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/reports/$stage.drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/$stage.antenna.rpt]
}
puts "antenna violations: $antennas"

save_stage
