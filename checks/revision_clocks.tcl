source checks/revision.tcl

set corner $::env(CHECK_CORNER)
set key ${short}_revision_clock_$corner
set verdict_name "revision clocks, $short $corner"
set arrival_limit 5.0
set listed 10

read_libraries $key
read_input $key
foreach name {CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
        give_up $key "$name is not a readable file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
}

# parasitics
if {[catch {with_output_to_variable messages {read_spef $::env(CHECK_SPEF)}} message]} {
    give_up $key "cannot read $::env(CHECK_SPEF): $message"
}
puts -nonewline $messages
set faults [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) [A-Z]+-\d+\]}]
if {[llength $faults]} {
    give_up $key "[llength $faults] messages while reading $::env(CHECK_SPEF), such as [string trim [lindex $faults 0]]"
}

# A driver without parasitics passes only where its net has no load. The SPEF beside a database may be a stale
# copy, so a load that the file does not reach stops the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
        give_up $key "unparsed line of the annotation report: $line"
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$section eq "unannotated" && ($net in {{} NULL}
        || [llength [sta::net_load_pins $net]] + [llength [get_ports -quiet -of_objects $net]] == 0)} continue
    lappend missing "$name ($section)"
}
if {$section eq ""} {
    give_up $key "the annotation report lacks its counts"
}
if {[llength $missing]} {
    give_up $key "[llength $missing] loaded drivers lack parasitics in $::env(CHECK_SPEF), such as [lindex $missing 0]"
}

# constraints of the func mode, every clock propagated
set ::clock_tree_built 1
if {[catch {with_output_to_variable messages {
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
}} message]} {
    give_up $key "cannot read $::env(CHECK_SDC): $message"
}
puts -nonewline $messages
set faults [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) [A-Z]+-\d+\]}]
if {[llength $faults]} {
    give_up $key "[llength $faults] messages while reading $::env(CHECK_SDC), such as [string trim [lindex $faults 0]]"
}

# flop and macro clock pins; clock gates belong to the tree
set sinks [all_registers -clock_pins]
foreach property {is_memory is_macro} {
    foreach cell [get_cells -quiet -filter $property *] {
        lappend sinks {*}[get_pins -quiet -of_objects $cell -filter is_clock]
    }
}
set entries {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[dict exists $entries $name] || [get_property $cell is_clock_gate]} continue
    if {[get_property $cell is_memory]} {
        set kind sram
    } elseif {[get_property $cell is_macro]} {
        set kind [get_property $cell ref_name]
    } else {
        set kind flop
    }
    # early and late arrival of each clock edge at the pin, in ps
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set arrivals {}
    foreach {- clock edge rise_early rise_late fall_early fall_late} \
        [regexp -all -inline {\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
        foreach {transition early late} [list rise $rise_early $rise_late fall $fall_early $fall_late] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set arrivals "$clock $edge $transition" [list $early $late]
            }
        }
    }
    dict set entries $name [list $kind $arrivals]
}
if {$side eq "base"} {
    finish_session [dict create pin $entries]
    exit 0
}

# against the base
set base [snapshot_section [read_snapshot $key] pin]
set compared 0
set kinds {}
set ranked {}
set only_base {}
set only_revision {}
set unclocked {}
set reclocked {}
foreach name [lsort -unique [concat [dict keys $base] [dict keys $entries]]] {
    if {![dict exists $entries $name]} {
        lappend only_base $name
        continue
    }
    if {![dict exists $base $name]} {
        lappend only_revision $name
        continue
    }
    lassign [dict get $base $name] kind before
    set after [lindex [dict get $entries $name] 1]
    incr compared
    dict incr kinds $kind
    if {![dict size $before] || ![dict size $after]} {
        lappend unclocked $name
        continue
    }
    if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
        lappend reclocked "$name ([join [dict keys $before] {, }] against [join [dict keys $after] {, }])"
        continue
    }
    set worst {-1 {}}
    dict for {label values} $before {
        foreach old $values new [dict get $after $label] {
            if {abs($new - $old) > [lindex $worst 0]} {
                set worst [list [expr {abs($new - $old)}] $label]
            }
        }
    }
    lassign $worst delta label
    lappend ranked [list $delta $name $kind $label [join [dict get $before $label] :] [join [dict get $after $label] :]]
}
if {$compared == 0} {
    give_up $key "no clock pin is in both databases ([dict size $base] in the base, [dict size $entries] in the revision)"
}
set ranked [lsort -real -decreasing -index 0 $ranked]
set over 0
foreach row $ranked {
    if {[lindex $row 0] > $arrival_limit} {
        incr over
    }
}

proc some {names} {
    expr {[llength $names] ? " ([join [lrange $names 0 2] {, }][expr {[llength $names] > 3 ? {, ...} : {}}])" : ""}
}
set worst [expr {[llength $ranked] ? [format "%.2f ps at %s" [lindex $ranked 0 0] [lindex $ranked 0 1]] : "none measured"}]
set figure [format "%d pins compared (%s), worst %s, %d over %.0f ps; %d only in the base%s, %d only in the revision%s" \
    $compared [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] $worst $over $arrival_limit \
    [llength $only_base] [some $only_base] [llength $only_revision] [some $only_revision]]
if {[llength $unclocked]} {
    append figure "; [llength $unclocked] without a clock arrival[some $unclocked]"
}
if {[llength $reclocked]} {
    append figure "; [llength $reclocked] reached by other clock edges[some $reclocked]"
}
report_item $key [expr {$over == 0 && ![llength $only_base] && ![llength $only_revision] && ![llength $unclocked]
    && ![llength $reclocked]}] $figure
foreach row [lrange $ranked 0 [expr {$listed - 1}]] {
    lassign $row delta name kind label before after
    puts [format "    %7.2f ps  %s (%s), %s early:late %s in the base, %s in the revision" $delta $name $kind $label $before $after]
}
finish_session [dict create pin $entries]
