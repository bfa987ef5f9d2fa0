source checks/items.tcl
set started [clock seconds]

# targets of the tile's clock, over every register of the top and its lanes
set skew_limit 100.0
set insertion_limit 595.0
# cells without a timing view that may stay empty boxes: they carry no signal
set physical_cells {FILLER* TAPCELL*}
proc is_physical {cell} {
    foreach pattern $::physical_cells {
        if {[string match $pattern $cell]} {
            return 1
        }
    }
    return 0
}

set top $::env(CHECK_TOP)
set lane $::env(CHECK_LANE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)
set crossing_count [expr {[info exists ::env(CHECK_CROSSING_PATHS)] ? $::env(CHECK_CROSSING_PATHS) : 10}]
set session "$mode $corner"
set suffix "_${mode}_${corner}"
set report_lines [list "flat timing of $top, mode $mode, corner $corner"]

proc note {line} {
    lappend ::report_lines $line
}

# every judged line goes to the log and the report alike
proc judge {key pass figure} {
    report_item $key $pass $figure
    if {$pass} {
        set verdict PASS
    } elseif {[pending_reason $key] ne ""} {
        set verdict OPEN
    } else {
        set verdict FAIL
    }
    note "$verdict $key $figure"
}

proc peak_memory {} {
    if {[catch {
        set file [open /proc/self/status]
        set status [read $file]
        close $file
    }] || ![regexp -line {^VmHWM:\s+(\d+) kB} $status -> kilobytes]} {
        return "unknown"
    }
    format "%.2f GB" [expr {$kilobytes / 1048576.0}]
}

proc write_report {} {
    set figures "run time [expr {[clock seconds] - $::started}] s, peak memory [peak_memory]"
    puts $figures
    note $figures
    file mkdir [file dirname $::report_file]
    set file [open $::report_file w]
    puts $file [join $::report_lines \n]
    close $file
}

# a check that cannot be judged stops here with its verdict line
proc give_up {key message} {
    report_error $key $message
    note "FAIL $key cannot be judged: $message"
    write_report
    finish_items "flat timing, $::session"
}

proc format_ps {value} {
    format %.1f $value
}

# the tool's messages of a step, kept in the log and returned for a look at their warnings
proc captured {body} {
    with_output_to_variable text {uplevel 1 $body}
    if {$text ne ""} {
        puts -nonewline $text
    }
    return $text
}

# inputs
foreach name {CHECK_TOP_NETLIST CHECK_LANE_NETLIST CHECK_TOP_SPEF CHECK_LANE_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || [file size $::env($name)] == 0} {
        give_up tile_flat_input$suffix \
            "$name is not a readable file ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
    note "$name $::env($name)"
}
if {![info exists ::env(CHECK_LIBS)] || ![llength $::env(CHECK_LIBS)]} {
    give_up tile_flat_input$suffix "no Liberty for the $corner corner"
}
foreach lib $::env(CHECK_LIBS) {
    if {![file readable $lib]} {
        give_up tile_flat_input$suffix "Liberty $lib is not readable"
    }
}
note "Liberty: [join [lmap lib $::env(CHECK_LIBS) {file tail $lib}] {, }]"

# the lane is read as its netlist, never as its timing view, so that its registers are timed flat
if {[catch {
    foreach lib $::env(CHECK_LIBS) {
        read_liberty $lib
    }
    set messages [captured {
        read_verilog $::env(CHECK_LANE_NETLIST)
        read_verilog $::env(CHECK_TOP_NETLIST)
        link_design $top
    }]
} message]} {
    give_up tile_flat_link$suffix "cannot link $top: $message"
}
# linking from Liberty alone is expected, and so are fillers and taps as empty boxes; any other warning is a fault
set faults {}
foreach line [split $messages \n] {
    if {![regexp {^\[(WARNING|ERROR) ([A-Z]+-\d+)\]} $line -> level code]} continue
    if {$code eq "LPN-0068"} continue
    if {$code eq "STA-0198" && [regexp {: (\S+) is neither a module nor a library cell} $line -> cell]
        && [is_physical $cell]} continue
    lappend faults [string trim $line]
}
if {[llength $faults]} {
    give_up tile_flat_link$suffix "[llength $faults] link messages, such as [lindex $faults 0]"
}
if {[llength [get_lib_cells -quiet */$lane]]} {
    give_up tile_flat_link$suffix "a Liberty view of $lane was read; the lane must be timed from its netlist"
}
set boxes {}
set leaves 0
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    if {[$instance liberty_cell] ne "NULL"} {
        incr leaves
        continue
    }
    dict incr boxes [[$instance cell] name]
}
$iterator finish
set physical 0
dict for {cell count} $boxes {
    if {![is_physical $cell]} {
        give_up tile_flat_link$suffix "$count instances of $cell have no timing view and are not fillers or taps"
    }
    incr physical $count
}
set lane_cells [get_cells -quiet -filter "ref_name == $lane" *]
set lanes [lsort [lmap cell $lane_cells {get_full_name $cell}]]
if {[llength $lanes] != 4} {
    give_up tile_flat_link$suffix "the top holds [llength $lanes] instances of $lane, not 4"
}
foreach cell $lane_cells {
    if {![get_property $cell is_hierarchical]} {
        give_up tile_flat_link$suffix "[get_full_name $cell] is a leaf cell: a timing view of $lane was read"
    }
}
note "linked: $leaves timed cells, $physical fillers and taps as empty boxes; lanes $lanes"

# parasitics before the constraints, as sign-off reads them: the SDC's port budgets count from the clock arrivals
if {[catch {
    set messages [captured {
        read_spef $::env(CHECK_TOP_SPEF)
        foreach instance $lanes {
            read_spef -path $instance $::env(CHECK_LANE_SPEF)
        }
    }]
} message]} {
    give_up tile_parasitics$suffix "cannot read the parasitics: $message"
}
# a net or pin that the files name and the netlists lack means parasitics of another build
set faults [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) [A-Z]+-\d+\]}]
if {[llength $faults]} {
    give_up tile_parasitics$suffix "[llength $faults] messages while reading the parasitics, such as [string trim [lindex $faults 0]]"
}

# every driver with a load has its parasitics, and reaches each of its loads through them;
# a driver without parasitics passes only where its net has no load (unused outputs such as a half adder's CON)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set counts $kind $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq ""} {
        give_up tile_parasitics$suffix "unparsed line of the annotation report: $line"
    }
    set pin [get_pins -quiet $name]
    if {$section eq "unannotated" && [llength $pin] == 1} {
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net]} {
            set loads [expr {[llength [sta::net_load_pins $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$loads == 0} {
            incr unloaded
            continue
        }
    }
    lappend missing "$name ($section)"
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    give_up tile_parasitics$suffix "the annotation report lacks its counts"
}
set annotation_figure [format "%d drivers without parasitics (%d of them on nets without a load), %d in part" \
    [dict get $counts unannotated] $unloaded [dict get $counts "partially unannotated"]]
if {[llength $missing]} {
    give_up tile_parasitics$suffix "$annotation_figure; [llength $missing] loaded, such as [join [lrange $missing 0 4] {, }]"
}
note "parasitics: $annotation_figure"

# constraints of the mode; behind the tree, at_mean_arrival in the SDC needs clock_tree_built to give a reference pin
set ::clock_tree_built 1
if {[catch {
    set messages [captured {
        read_sdc $::env(CHECK_SDC)
        set_propagated_clock [all_clocks]
    }]
} message]} {
    give_up tile_flat_input$suffix "cannot read $::env(CHECK_SDC): $message"
}
set faults [lsearch -all -inline -regexp [split $messages \n] {^\[(WARNING|ERROR) [A-Z]+-\d+\]}]
if {[llength $faults]} {
    give_up tile_flat_input$suffix "[llength $faults] messages while reading $::env(CHECK_SDC), such as [string trim [lindex $faults 0]]"
}
note "clocks: [join [lmap clock [all_clocks] {format "%s %s ps" [get_name $clock] [sta::time_sta_ui [$clock period]]}] {, }]"

# the worst slacks cover the whole tile only if every endpoint is constrained; an input port without a load is none
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set unused {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set net [get_nets -quiet -of_objects $port]
        if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
            lappend unused $name
            continue
        }
    }
    lappend unconstrained $name
}
judge tile_flat_constrained$suffix [expr {[llength $unconstrained] == 0}] [format \
    "%d unconstrained endpoints%s; %d input ports without a load left out%s" [llength $unconstrained] \
    [expr {[llength $unconstrained] ? ", such as [join [lrange $unconstrained 0 4] {, }]" : ""}] [llength $unused] \
    [expr {[llength $unused] ? " ([join [lrange $unused 0 2] {, }] ...)" : ""}]]

# worst slack of the whole tile, over every path group (the set_max_delay crossings included)
proc path_line {end} {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    format "%8s ps  %s -> %s" [format_ps [get_property $end slack]] $start $finish
}

proc worst_path {side} {
    set ranked {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
        lappend ranked [list [get_property $end slack] $end]
    }
    lindex [lsort -real -index 0 $ranked] 0 1
}

proc path_report {end side} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    with_output_to_variable text {report_checks -path_delay $side -from $start -to $finish -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1}
    foreach line [split [string trimright $text] \n] {
        note "    $line"
    }
}

foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    set end [worst_path $side]
    if {$end eq ""} {
        give_up tile_flat_${name}$suffix "no $name path was found"
    }
    judge tile_flat_${name}$suffix [expr {$worst >= 0}] \
        [format "%s ps, TNS %s ps, %d endpoints failing; %s -> %s" [format_ps $worst] [format_ps $total] $violations \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    note "worst $name path:"
    path_report $end $side
}

# paths across a lane's edge, by the kind of their ends; a lane's edge is its own (hierarchical) pins
proc lane_of {name} {
    foreach instance $::lanes {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return ""
}

set lane_inputs [get_pins -of_objects $lane_cells -filter "direction == input"]
set lane_outputs [get_pins -of_objects $lane_cells -filter "direction == output"]
set top_registers {}
set lane_registers {}
foreach cell [all_registers -cells] {
    if {[lane_of [get_full_name $cell]] eq ""} {
        lappend top_registers $cell
    } else {
        lappend lane_registers $cell
    }
}
note [format "lane edges: %d input and %d output pins of %d lanes; registers (macros included): top %d, lanes %d" \
    [llength $lane_inputs] [llength $lane_outputs] [llength $lanes] [llength $top_registers] [llength $lane_registers]]
set crossing_kinds [list \
    "top to lane" [list -from $top_registers -through $lane_inputs -to $lane_registers] \
    "lane to top" [list -from $lane_registers -through $lane_outputs -to $top_registers] \
    "lane to lane" [list -from $lane_registers -through $lane_outputs -through $lane_inputs -to $lane_registers] \
    "port to lane" [list -from [all_inputs -no_clocks] -through $lane_inputs -to $lane_registers] \
    "lane to port" [list -from $lane_registers -through $lane_outputs -to [all_outputs]] \
    "through a lane" [list -from [concat $top_registers [all_inputs -no_clocks]] -through $lane_inputs -through $lane_outputs \
        -to [concat $top_registers [all_outputs]]]]

foreach {side name} {max setup min hold} {
    set figure {}
    set listed {}
    set worst ""
    foreach {kind arguments} $crossing_kinds {
        set ranked {}
        foreach end [find_timing_paths {*}$arguments -path_delay $side -group_path_count $crossing_count \
            -endpoint_path_count 1 -sort_by_slack] {
            lappend ranked [list [get_property $end slack] $end]
        }
        set ranked [lsort -real -index 0 $ranked]
        if {![llength $ranked]} {
            lappend listed [format "  %-14s no path" $kind]
            continue
        }
        lassign [lindex $ranked 0] slack end
        lappend figure "$kind [format_ps $slack] ps ([get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]])"
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $end $kind]
        }
        foreach path [lrange $ranked 0 [expr {$crossing_count - 1}]] {
            lappend listed [format "  %-14s %s" $kind [path_line [lindex $path 1]]]
        }
    }
    if {$worst eq ""} {
        give_up tile_crossing_${name}$suffix "no $name path crosses the edge of a lane"
    }
    judge tile_crossing_${name}$suffix [expr {[lindex $worst 0] >= 0}] [join $figure {; }]
    note "worst $name paths across a lane's edge, up to $crossing_count of each kind:"
    foreach line $listed {
        note $line
    }
    note "worst $name path across a lane's edge ([lindex $worst 2]):"
    path_report [lindex $worst 1] $side
}

# Arrivals are counted from the clock port, driving cell and derates included, without CRPR or uncertainty. Skew
# is the spread of the arrival midway between early and late, so the derates do not count; insertion is the latest
# late arrival. SRAM clock pins are shown but not judged.
proc latency_summary {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $mean $high
}

set skews {}
set insertions {}
set measured {}
set ideal {}
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set head "($clock_name ^) r "
    set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    if {[llength $falling]} {
        give_up tile_skew$suffix "[llength $falling] registers take the falling edge of $clock_name, which this check does not measure"
    }
    set groups {}
    set unclocked {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} continue
        set name [get_full_name $pin]
        dict set measured $name 1
        # the timer's tag of the pin's arrival says whether the clock is propagated there or ideal
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            if {[string match "*(clock ideal)*" [[$paths next] tag]]} {
                lappend ideal $name
                break
            }
        }
        $paths finish
        with_output_to_variable text {report_arrival -digits 3 $pin}
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            lappend unclocked $name
            continue
        }
        set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "sram" : "flop"}]
        set part [lane_of $name]
        if {$part eq ""} {
            set part top
        }
        set middle [expr {($early + $late) / 2 - $rise}]
        dict lappend groups $kind,all $middle
        dict lappend groups $kind,late [expr {$late - $rise}]
        dict lappend groups $kind,$part $middle
        dict lappend groups $kind,$part,late [expr {$late - $rise}]
        dict lappend groups $kind,pins [list $middle $name]
    }
    if {[llength $unclocked]} {
        give_up tile_skew$suffix "[llength $unclocked] registers of $clock_name have no clock arrival, such as [lindex $unclocked 0]"
    }
    if {![dict exists $groups flop,all]} {
        give_up tile_skew$suffix "$clock_name reaches no flop"
    }

    note "clock $clock_name, arrival at the clock pins in ps (midway between early and late; latest late):"
    note [format "  %-5s %-8s %6s  %7s %7s %7s %7s  %7s" kind level pins min mean max spread late]
    foreach kind {flop sram} {
        foreach part [concat top $lanes] {
            if {![dict exists $groups $kind,$part]} continue
            lassign [latency_summary [dict get $groups $kind,$part]] low mean high
            note [format "  %-5s %-8s %6d  %7.1f %7.1f %7.1f %7.1f  %7.1f" $kind $part \
                [llength [dict get $groups $kind,$part]] $low $mean $high [expr {$high - $low}] \
                [tcl::mathfunc::max {*}[dict get $groups $kind,$part,late]]]
        }
    }
    lassign [latency_summary [dict get $groups flop,all]] low mean high
    set ranked [lsort -real -index 0 [dict get $groups flop,pins]]
    note [format "  earliest flop %s (%.1f), latest %s (%.1f)" [lindex $ranked 0 1] $low [lindex $ranked end 1] $high]
    set parts {}
    foreach part [concat top $lanes] {
        if {[dict exists $groups flop,$part]} {
            lappend parts $part
        }
    }
    dict set skews $clock_name [list [expr {$high - $low}] $low $high [llength [dict get $groups flop,all]] $parts]
    dict set insertions $clock_name [tcl::mathfunc::max {*}[dict get $groups flop,late]]
    if {[dict exists $groups sram,all]} {
        lassign [latency_summary [dict get $groups sram,all]] sram_low sram_mean sram_high
        note [format "  SRAM clock pins (not judged): %d, %.1f to %.1f against the flops' mean of %.1f; latest late %.1f" \
            [llength [dict get $groups sram,all]] $sram_low $sram_high $mean [tcl::mathfunc::max {*}[dict get $groups sram,late]]]
    }
}

# every register of the tile is a sink of some clock
set unreached {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $measured [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    give_up tile_skew$suffix "[llength $unreached] register clock pins are reached by no clock, such as [lindex $unreached 0]"
}
note "register clock pins measured: [dict size $measured], every edge-triggered register of the tile"
judge tile_clock_propagated$suffix [expr {[llength $ideal] == 0}] [expr {[llength $ideal] == 0
    ? "all [dict size $measured] register clock pins on a propagated clock"
    : "[llength $ideal] of [dict size $measured] register clock pins take an ideal latency (set_clock_latency), such as [lindex $ideal 0]"}]

set skew_figure {}
set skew_pass 1
dict for {clock_name values} $skews {
    lassign $values skew low high count parts
    lappend skew_figure [format "%s %.1f ps over %d flops of %s (%.1f to %.1f)" $clock_name $skew $count \
        [expr {[llength $parts] > 1 ? "the top and [expr {[llength $parts] - 1}] lanes" : [lindex $parts 0]}] $low $high]
    if {$skew > $skew_limit} {
        set skew_pass 0
    }
}
judge tile_skew$suffix $skew_pass "[join $skew_figure {; }] (limit [format %.0f $skew_limit] ps)"

set insertion_figure {}
set insertion_pass 1
dict for {clock_name latest} $insertions {
    lappend insertion_figure [format "%s %.1f ps" $clock_name $latest]
    if {$latest > $insertion_limit} {
        set insertion_pass 0
    }
}
judge tile_insertion$suffix $insertion_pass \
    "[join $insertion_figure {; }] at the latest flop, late arrival (limit [format %.0f $insertion_limit] ps)"

# the timer's own view of the worst pair, for comparison only: it takes clock gates as targets and adds uncertainty and CRPR
with_output_to_variable skew_report {report_clock_skew -digits 1}
note "report_clock_skew (not judged):"
foreach line [split [string trim $skew_report] \n] {
    note "  $line"
}

write_report
finish_items "flat timing, $session"
