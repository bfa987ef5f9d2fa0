set top $::env(SYNTH_TOP)
set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(DONT_USE)
read_lef {*}$::env(SYNTH_LEFS)

set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_SOURCES)

# registers pair by name with the RTL for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.txt
write_netlist $::env(SYNTH_NETLIST)
