source checks/revision.tcl

set key ${short}_revision_pins
set request_key top_revision_request_pins
set verdict_name "revision pins, $short"
# the revision moves the request bus to the west third of the south edge; the lane keeps every pin
set request_patterns [dict get {wfe_top {req_valid req_ready req_data*} wfe_lane {}} $level]
set listed 5

read_input $key
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

proc is_request {name} {
    foreach pattern $::request_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# each pin's shapes as {layer x0 y0 x1 y1}, and the die edge that their bounding box touches
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set shapes [lsort $shapes]
    set edge none
    if {[llength $shapes]} {
        set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
        set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
        set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
        foreach {boundary touches} [list west [expr {$x0 == $die_x0}] east [expr {$x1 == $die_x1}] \
            south [expr {$y0 == $die_y0}] north [expr {$y1 == $die_y1}]] {
            if {$touches} {
                set edge $boundary
                break
            }
        }
    }
    dict set pins [$bterm getName] [list $edge $shapes]
}
set sections [dict create pin $pins die [dict create area [list $die_x0 $die_y0 $die_x1 $die_y1]]]
if {$side eq "base"} {
    finish_session $sections
    exit 0
}

# against the base
set snapshot [read_snapshot $key]
set base [snapshot_section $snapshot pin]
if {![dict size $base]} {
    give_up $key "the snapshot of the base holds no pins"
}
set base_die [dict get [snapshot_section $snapshot die] area]
set die_figure [expr {$base_die eq [list $die_x0 $die_y0 $die_x1 $die_y1] ? "die unchanged" : [format \
    "die %s x %s um, base %s x %s um" [microns [expr {$die_x1 - $die_x0}]] [microns [expr {$die_y1 - $die_y0}]] \
    [microns [expr {[lindex $base_die 2] - [lindex $base_die 0]}]] [microns [expr {[lindex $base_die 3] - [lindex $base_die 1]}]]]}]

# request pins: on the south edge, every shape within the west third of the die's width
if {[llength $request_patterns]} {
    set requests [lsort -dictionary [lmap name [dict keys $pins] {expr {[is_request $name] ? $name : [continue]}}]]
    set base_requests [lmap name [dict keys $base] {expr {[is_request $name] ? $name : [continue]}}]
    set third [expr {$die_x0 + ($die_x1 - $die_x0) / 3.0}]
    set faults [lmap name $base_requests {expr {[dict exists $pins $name] ? [continue] : "$name missing"}}]
    set low ""
    set high ""
    foreach name $requests {
        lassign [dict get $pins $name] edge shapes
        if {![llength $shapes]} {
            lappend faults "$name has no shape"
            continue
        }
        set west [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
        set east [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        set low [expr {$low eq "" ? $west : min($low, $west)}]
        set high [expr {$high eq "" ? $east : max($high, $east)}]
        if {$edge ne "south"} {
            lappend faults "$name on the $edge edge"
        } elseif {$east > $third} {
            lappend faults "$name reaches [microns $east] um"
        }
    }
    if {![llength $requests]} {
        give_up $request_key "the revision has no request pins"
    }
    report_item $request_key [expr {![llength $faults]}] [format \
        "%d request pins, x %s to %s um against the west third's %s um of the %s um die; %d misplaced%s" \
        [llength $requests] [microns $low] [microns $high] [microns [expr {$third - $die_x0}]] \
        [microns [expr {$die_x1 - $die_x0}]] [llength $faults] \
        [expr {[llength $faults] ? ": [join [lrange $faults 0 [expr {$listed - 1}]] {, }]" : ""}]]
}

# every other pin as in the base: its layers, shapes and edge
set compared 0
set faults {}
foreach name [lsort -dictionary -unique [concat [dict keys $base] [dict keys $pins]]] {
    if {[is_request $name]} continue
    if {![dict exists $pins $name]} {
        lappend faults "$name only in the base"
        continue
    }
    if {![dict exists $base $name]} {
        lappend faults "$name only in the revision"
        continue
    }
    incr compared
    lassign [dict get $base $name] old_edge old_shapes
    lassign [dict get $pins $name] new_edge new_shapes
    if {$old_edge ne $new_edge || $old_shapes ne $new_shapes} {
        set where [lmap shapes [list $old_shapes $new_shapes] {
            join [lmap shape $shapes {format "%s %s %s" [lindex $shape 0] [microns [lindex $shape 1]] [microns [lindex $shape 2]]}] {, }
        }]
        lappend faults "$name $old_edge ([lindex $where 0]) to $new_edge ([lindex $where 1])"
    }
}
if {$compared == 0} {
    give_up $key "no pin but the request pins is in both databases"
}
report_item $key [expr {![llength $faults]}] [format "%d %spins compared with the base, %d differ%s; %s" \
    $compared [expr {[llength $request_patterns] ? "other " : ""}] [llength $faults] \
    [expr {[llength $faults] ? ": [join [lrange $faults 0 [expr {$listed - 1}]] {; }]" : ""}] $die_figure]
finish_session $sections
