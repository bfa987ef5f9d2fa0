source checks/revision.tcl

set corner $::env(CHECK_CORNER)
set comparison [expr {[info exists ::env(CHECK_COMPARISON)] ? $::env(CHECK_COMPARISON) : "revision"}]
set key ${short}_${comparison}_clock_$corner
set verdict_name "$comparison clocks, $short $corner"
set arrival_limit 5.0
set skew_limit 100.0
set insertion_limit 595.0
set listed 10
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "spef"}]
set new_patterns [expr {[info exists ::env(CHECK_NEW_SINKS)] ? $::env(CHECK_NEW_SINKS) : ""}]
set moved_patterns [expr {[info exists ::env(CHECK_MOVED_SINKS)] ? $::env(CHECK_MOVED_SINKS) : ""}]
set tree_limits [expr {[info exists ::env(CHECK_TREE_LIMITS)] && $::env(CHECK_TREE_LIMITS) eq "1"}]
if {$parasitics ni {spef placement}} {
    give_up $key "CHECK_PARASITICS is $parasitics, not spef or placement"
}

read_libraries $key
read_input $key
set inputs [expr {$parasitics eq "spef" ? {CHECK_SPEF CHECK_SDC} : {CHECK_SDC}}]
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
        give_up $key "$name is not a readable file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
}

# parasitics
if {$parasitics eq "spef"} {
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

# A placed database has no extraction yet, so both sides estimate their wires from placement, with the kit's layer
# values and the clock wires on M5 as the clock tree stage sets them. The routes of a routed side are not read.
if {$parasitics eq "placement"} {
    if {![info exists ::env(PLATFORM_DIR)] || ![file readable $::env(PLATFORM_DIR)/setRC.tcl]} {
        give_up $key "no setRC.tcl of the kit (PLATFORM_DIR)"
    }
    if {[catch {with_output_to_variable messages {
        source $::env(PLATFORM_DIR)/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }} message]} {
        give_up $key "cannot estimate parasitics from placement: $message"
    }
    puts -nonewline $messages
    set faults [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) [A-Z]+-\d+\]}]
    if {[llength $faults]} {
        give_up $key "[llength $faults] messages while estimating parasitics, such as [string trim [lindex $faults 0]]"
    }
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
    finish_session [dict create pin $entries setting [dict create parasitics $parasitics]]
    exit 0
}

# against the base, whose parasitics must come the same way
set snapshot [read_snapshot $key]
set base [snapshot_section $snapshot pin]
set base_settings [snapshot_section $snapshot setting]
set base_parasitics [expr {[dict exists $base_settings parasitics] ? [dict get $base_settings parasitics] : "unknown"}]
if {$base_parasitics ne $parasitics} {
    give_up $key "the base's parasitics are $base_parasitics, the revision's $parasitics"
}

# A clock pin in one database alone has no arrival to compare. It is named with its arrivals and does not fail
# the item, because an ECO adds flops by design. Patterns of CHECK_NEW_SINKS mark the pins that the change was
# meant to add, and a pattern that matches none of them fails.
set compared 0
set kinds {}
set ranked {}
set only_base {}
set only_revision {}
set unclocked {}
set reclocked {}
set declared {}
foreach pattern $new_patterns {
    dict set declared $pattern 0
}
# Patterns of CHECK_MOVED_SINKS mark flops that the change moved on purpose: their arrivals are compared and
# listed, but not held to the limit, and a pattern that matches none of them fails.
set moved_rows {}
set moved_declared {}
foreach pattern $moved_patterns {
    dict set moved_declared $pattern 0
}
foreach name [lsort -unique [concat [dict keys $base] [dict keys $entries]]] {
    if {![dict exists $entries $name]} {
        lappend only_base $name
        continue
    }
    if {![dict exists $base $name]} {
        set instance [string range $name 0 [expr {[string last / $name] - 1}]]
        foreach pattern $new_patterns {
            if {[string match $pattern $instance] || [string match $pattern $name]} {
                dict incr declared $pattern
            }
        }
        lappend only_revision $name
        if {![dict size [lindex [dict get $entries $name] 1]]} {
            lappend unclocked $name
        }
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
    set row [list $delta $name $kind $label [join [dict get $before $label] :] [join [dict get $after $label] :]]
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set moved_match 0
    foreach pattern $moved_patterns {
        if {[string match $pattern $instance] || [string match $pattern $name]} {
            dict incr moved_declared $pattern
            set moved_match 1
        }
    }
    if {$moved_match} {
        lappend moved_rows $row
    } else {
        lappend ranked $row
    }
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
set figure [format "%d pins compared (%s), worst %s, %d over %.0f ps; %d only in the base, %d only in the revision" \
    $compared [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }] $worst $over $arrival_limit \
    [llength $only_base] [llength $only_revision]]
if {[llength $only_base] || [llength $only_revision]} {
    append figure " (named below, not compared)"
}
if {[llength $unclocked]} {
    append figure "; [llength $unclocked] without a clock arrival[some $unclocked]"
}
if {[llength $reclocked]} {
    append figure "; [llength $reclocked] reached by other clock edges[some $reclocked]"
}
set unmatched {}
dict for {pattern count} $declared {
    if {$count == 0} {
        lappend unmatched $pattern
    }
}
if {[dict size $declared]} {
    append figure "; declared new: [join [lmap {pattern count} $declared {format "%s %d" $pattern $count}] {, }]"
}
if {[llength $unmatched]} {
    append figure "; declared new but matching no pin only in the revision: [join $unmatched {, }]"
}
dict for {pattern count} $moved_declared {
    if {$count == 0} {
        lappend unmatched $pattern
        append figure "; declared moved but matching no pin in both: $pattern"
    }
}
if {[llength $moved_rows]} {
    append figure "; moved on purpose, not judged: [join [lmap row $moved_rows {format "%s %.2f ps" [lindex $row 1] [lindex $row 0]}] {, }]"
}
if {$parasitics eq "placement"} {
    append figure "; parasitics estimated from placement on both sides"
}
report_item $key [expr {$over == 0 && ![llength $unclocked] && ![llength $reclocked] && ![llength $unmatched]}] $figure
foreach row [lrange $ranked 0 [expr {$listed - 1}]] {
    lassign $row delta name kind label before after
    puts [format "    %7.2f ps  %s (%s), %s early:late %s in the base, %s in the revision" $delta $name $kind $label $before $after]
}
foreach {side_name names side_entries} [list base $only_base $base revision $only_revision $entries] {
    foreach name $names {
        lassign [dict get $side_entries $name] kind arrivals
        set shown [lmap {label values} $arrivals {format "%s early:late %s" $label [join $values :]}]
        puts [format "    only in the %s: %s (%s), %s" $side_name $name $kind \
            [expr {[llength $shown] ? [join $shown {, }] : "no clock arrival"}]]
    }
}

# Skew and insertion over the level's own flops, from the arrival of each clock's rising edge: skew is the
# spread of the arrival midway between early and late, so that the derates do not count, and insertion the
# latest late arrival. The lanes' flops are behind their timing views and are not seen here.
proc tree_figures {pins waveforms} {
    set figures {}
    set missing {}
    dict for {name entry} $pins {
        lassign $entry kind arrivals
        if {$kind ne "flop"} continue
        set found 0
        dict for {label values} $arrivals {
            lassign $label clock edge transition
            if {$edge ne "^" || $transition ne "rise" || ![dict exists $waveforms $clock]} continue
            lassign $values early late
            set rise [dict get $waveforms $clock]
            dict lappend figures $clock [list [expr {($early + $late) / 2 - $rise}] [expr {$late - $rise}] $name]
            set found 1
        }
        if {!$found} {
            lappend missing $name
        }
    }
    list $figures $missing
}

if {$tree_limits} {
    set waveforms {}
    foreach clock [all_clocks] {
        dict set waveforms [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
    }
    set base_figures [lindex [tree_figures $base $waveforms] 0]
    lassign [tree_figures $entries $waveforms] figures missing
    set skew_pass [expr {![llength $missing] && [dict size $figures]}]
    set insertion_pass $skew_pass
    set skew_parts {}
    set insertion_parts {}
    dict for {clock rows} $figures {
        set middles [lsort -real -index 0 $rows]
        set latest [lindex [lsort -real -index 1 $rows] end]
        set skew [expr {[lindex $middles end 0] - [lindex $middles 0 0]}]
        if {[dict exists $base_figures $clock]} {
            set base_middles [lsort -real -index 0 [dict get $base_figures $clock]]
            set base_latest [lindex [lsort -real -index 1 [dict get $base_figures $clock]] end]
            set base_skew [format ", %.1f ps in the base" [expr {[lindex $base_middles end 0] - [lindex $base_middles 0 0]}]]
            set base_insertion [format ", %.1f ps in the base" [lindex $base_latest 1]]
        } else {
            set base_skew ", not in the base"
            set base_insertion ""
        }
        lappend skew_parts [format "%s %.1f ps over %d flops (%.1f at %s to %.1f at %s)%s" $clock $skew [llength $rows] \
            [lindex $middles 0 0] [lindex $middles 0 2] [lindex $middles end 0] [lindex $middles end 2] $base_skew]
        lappend insertion_parts [format "%s %.1f ps at %s%s" $clock [lindex $latest 1] [lindex $latest 2] $base_insertion]
        if {$skew > $skew_limit} {
            set skew_pass 0
        }
        if {[lindex $latest 1] > $insertion_limit} {
            set insertion_pass 0
        }
    }
    set note "the level's own flops, rising edge"
    if {[llength $missing]} {
        append note "; [llength $missing] flops without a rising-edge arrival[some $missing]"
    }
    if {$parasitics eq "placement"} {
        append note "; parasitics estimated from placement"
    }
    report_item ${short}_${comparison}_skew_$corner $skew_pass \
        "[join $skew_parts {; }] (limit [format %.0f $skew_limit] ps; $note)"
    report_item ${short}_${comparison}_insertion_$corner $insertion_pass \
        "[join $insertion_parts {; }] (limit [format %.0f $insertion_limit] ps, latest late arrival; $note)"
}
finish_session [dict create pin $entries]
