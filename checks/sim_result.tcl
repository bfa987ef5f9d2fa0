# the verdict of a simulation check from its log: the testbench's RESULT line and the simulator's exit status
source [file join [file dirname [info script]] items.tcl]
lassign $argv key log status

set result ""
if {[file readable $log]} {
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {^RESULT (PASS|FAIL) (.*)$} $line -> verdict figure]} {
            set result [list $verdict $figure]
        }
    }
    close $file
}

if {$result eq ""} {
    report_error $key "no RESULT line in $log (simulator exit status $status)"
} elseif {[lindex $result 0] eq "PASS" && $status != 0} {
    report_error $key "the testbench passed but the simulator exited with $status"
} else {
    report_item $key [expr {[lindex $result 0] eq "PASS"}] [lindex $result 1]
}
finish_items $key
