# One corner of a routed level timed under a set of constraints: the worst setup (slow corner) or hold (fast corner)
# of each path class, and the worst paths. It reads the database, its parasitics and the constraints, in that order,
# so that the port budgets' reference registers are chosen on the routed wires.
set_thread_count $::env(THREADS)
foreach lib $::env(RETIME_LIBS) {
    read_liberty $lib
}
read_db $::env(RETIME_DB)
read_spef $::env(RETIME_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RETIME_SDC)
set_propagated_clock [all_clocks]

set kind $::env(RETIME_KIND)
set delay [expr {$kind eq "setup" ? "max" : "min"}]
# classes: name, start pattern, end pattern (regular expressions on the pins' full names); the first that matches
set classes {
    {distance_adders  {.}                          {u_otu\.(distance|sum)}}
    {response_inputs  {^rsp_(valid|data)}           {.}}
    {response_unpack  {u_rsp\.}                     {u_unpack}}
    {fill_crossbar    {u_cache\.fill_head}          {fill_data}}
    {request_ready    {^req_ready$}                 {.}}
    {list_outputs     {.}                           {^il[0-3]_(valid|data)}}
    {request_outputs  {.}                           {^req_(valid|data)}}
    {other            {.}                           {.}}
}
set worst [dict create]
set count [dict create]
set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set lines {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach class $classes {
        lassign $class name start_pattern end_pattern
        if {[regexp $start_pattern $start] && [regexp $end_pattern $end]} break
    }
    dict incr count $name
    if {![dict exists $worst $name]} {
        dict set worst $name [list $slack $start $end]
    }
    if {[llength $lines] < 10} {
        lappend lines [format "path\t%s\t%.1f\t%s\t%s" $name $slack $start $end]
    }
}
puts "retime: $::env(RETIME_NAME) $kind, [llength $paths] endpoints"
foreach class $classes {
    set name [lindex $class 0]
    if {[dict exists $worst $name]} {
        lassign [dict get $worst $name] slack start end
        puts [format "class\t%s\t%.1f\t%d\t%s\t%s" $name $slack [dict get $count $name] $start $end]
    }
}
foreach line $lines {
    puts $line
}
