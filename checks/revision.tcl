source checks/items.tcl
set started [clock seconds]

# a session reads one database; the base's session writes a snapshot, and the revision's judges against it
set level $::env(CHECK_LEVEL)
set short [dict get {wfe_lane lane wfe_top top} $level]
set input $::env(CHECK_INPUT)
set base_snapshot [expr {[info exists ::env(CHECK_BASE)] ? $::env(CHECK_BASE) : ""}]
set side [expr {$base_snapshot eq "" ? "base" : "revision"}]

proc give_up {key message} {
    report_error $key $message
    finish_items $::verdict_name
}

proc read_libraries {key} {
    if {![info exists ::env(CHECK_LIBS)] || ![llength $::env(CHECK_LIBS)]} {
        give_up $key "no Liberty given"
    }
    foreach lib $::env(CHECK_LIBS) {
        if {![file readable $lib]} {
            give_up $key "Liberty $lib is not readable"
        }
        read_liberty $lib
    }
}

proc read_input {key} {
    if {![file readable $::input] || [file size $::input] == 0} {
        give_up $key "no $::side database $::input"
    }
    if {[catch {read_db $::input} message]} {
        give_up $key "cannot read $::input: $message"
    }
    set ::block [ord::get_db_block]
    set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[$::block getName] ne $::level} {
        give_up $key "$::input holds [$::block getName], not $::level"
    }
}

# One Tcl list a line, {section name value}, and a last line with their count; a snapshot without it was cut short
proc write_snapshot {sections} {
    set file [open $::env(CHECK_SNAPSHOT) w]
    set count 0
    dict for {section entries} $sections {
        dict for {name value} $entries {
            puts $file [list $section $name $value]
            incr count
        }
    }
    puts $file [list end $count]
    close $file
    puts "snapshot of the $::side ($::input): $count entries in $::env(CHECK_SNAPSHOT)"
}

proc read_snapshot {key} {
    if {![file readable $::base_snapshot]} {
        give_up $key "no snapshot of the base ($::base_snapshot): its session failed"
    }
    set file [open $::base_snapshot]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set sections {}
    foreach line [lrange $lines 0 end-1] {
        lassign $line section name value
        dict set sections $section $name $value
    }
    lassign [lindex $lines end] last count
    if {$last ne "end" || $count != [llength $lines] - 1} {
        give_up $key "the snapshot of the base ($::base_snapshot) is cut short"
    }
    return $sections
}

proc snapshot_section {sections name} {
    expr {[dict exists $sections $name] ? [dict get $sections $name] : {}}
}

proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc finish_session {sections} {
    if {$::side eq "base"} {
        write_snapshot $sections
    }
    puts "run time [expr {[clock seconds] - $::started}] s"
    if {$::side eq "revision"} {
        finish_items $::verdict_name
    }
}
