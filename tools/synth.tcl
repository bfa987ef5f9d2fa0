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

# the sign-off SDC script's folder, and the folders of the files that the constraints source
set sdc_dirs {-read_dir /opt/signoff}
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
    foreach dir $::env(SYNTH_SDC_DIRS) {
        lappend sdc_dirs -read_dir $dir
    }
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# the share of the clock period that synthesis aims at, where a speed grade sets one (else the whole period)
if {[info exists ::env(SYNTH_PERIOD_SHARE)] && $::env(SYNTH_PERIOD_SHARE) ne ""} {
    set_layout_estimate -figures [list aim $::env(SYNTH_PERIOD_SHARE)]
}

file mkdir $::env(SYNTH_REPORTS)
synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(SYNTH_REPORTS)/synth_results.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/synth_estimate.txt
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
write_register_record $::env(SYNTH_REPORTS)/synth_registers.txt
write_netlist $::env(SYNTH_NETLIST)
