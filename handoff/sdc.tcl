set_thread_count $::env(THREADS)

# every corner, so that the sign-off SDC script takes the register nearest the mean clock arrival at all of them
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(STAGE_INPUT)

# The routed wires come before the constraints, so that the sign-off SDC script's reference registers are chosen on them.
# Read in setup.tcl's order, without wires, the top's clk reference lay 1.7 ps from the mean.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set written $::env(HANDOFF_SDC)
write_sdc $written

# write_sdc names no units, and its figures are in the kit's Liberty units; a reader set up in ns would take
# 1250 ps for 1250 ns, so the file states them
set file [open $written]
set text [read $file]
close $file
set stated [regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF"]
if {$stated eq $text} {
    error "$written has no current_design line to put the units behind"
}
set file [open $written w]
puts -nonewline $file $stated
close $file
