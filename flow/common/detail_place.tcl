source flow/common/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_supply_pins
check_grid

estimate_parasitics -placement
source flow/common/reports.tcl

save_stage
write_verilog $build/$stage.v

# the netlist for the equivalence check leaves out the scan outputs, which the RTL ties low
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $build/${stage}_equivalence.v
