# rows of the pending list whose key has no colon belong to these checks
proc pending_reason {key} {
    set path [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "signoff/pending"}]
    if {![file exists $path]} {
        return ""
    }
    set file [open $path]
    set rows [split [read $file] \n]
    close $file
    foreach row $rows {
        set row [string trim $row]
        if {$row eq "" || [string index $row 0] eq "#"} continue
        if {![regexp {^(\S+)\s*(.*)$} $row -> pattern reason]} continue
        if {[string first : $pattern] >= 0} continue
        if {[string match $pattern $key]} {
            return [expr {$reason eq "" ? "(no reason given)" : $reason}]
        }
    }
    return ""
}

# one line an item; a failing item on the pending list is open and does not fail the check
set ::failed_items {}
set ::open_items {}
proc report_item {key pass figure} {
    set reason [pending_reason $key]
    if {$pass} {
        if {$reason ne ""} {
            puts "PASS $key $figure (its pending row can be removed)"
        } else {
            puts "PASS $key $figure"
        }
    } elseif {$reason ne ""} {
        puts "OPEN $key $figure (pending: $reason)"
        lappend ::open_items $key
    } else {
        puts "FAIL $key $figure"
        lappend ::failed_items $key
    }
}

# an item that cannot be judged fails whatever the pending list says
proc report_error {key message} {
    puts "FAIL $key cannot be judged: $message"
    lappend ::failed_items $key
}

proc finish_items {name} {
    if {[llength $::failed_items] > 0} {
        puts "$name: FAIL ([join $::failed_items {, }])"
        exit 1
    }
    if {[llength $::open_items] > 0} {
        puts "$name: OPEN ([join $::open_items {, }])"
        return
    }
    puts "$name: PASS"
}
