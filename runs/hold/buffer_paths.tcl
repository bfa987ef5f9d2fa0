source flow/common/setup.tcl
estimate_parasitics -placement

# the worst hold path through each hold buffer, over both corners
set out [open $::env(BUFFERS_OUT) w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name]} {
        continue
    }
    set worst {}
    foreach scene {fast slow} {
        set path [lindex [find_timing_paths -path_delay min -scene $scene -through [get_pins $name/Y] \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "no hold path through $name"
    }
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    puts $out [join [list $name [$master getName] [format %.4f $area] {*}$worst] \t]
}
close $out
