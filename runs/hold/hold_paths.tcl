source flow/common/setup.tcl
if {$::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(PARASITICS)
    }
}

# the worst fast-corner hold path to each listed endpoint, with every pin
set endpoints [open $::env(ENDPOINTS)]
set redirect >
while {[gets $endpoints line] >= 0} {
    set pin [lindex [split $line \t] 1]
    report_checks -path_delay min -scene fast -to [get_pins $pin] -format full_clock_expanded \
        -fields {input_pins cap slew} -digits 2 $redirect $::env(PATHS_OUT)
    set redirect >>
}
close $endpoints
