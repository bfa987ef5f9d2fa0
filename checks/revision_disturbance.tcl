source checks/revision.tcl

set key ${short}_revision_disturbance
set tree_key ${short}_revision_clock_tree
set verdict_name "revision disturbance, $short"
set share_limit 3.0
set filler_masters FILLER*
set listed 5

read_libraries $key
read_input $key

# A cell passes the clock on unless it holds a register or is a macro; clock gates pass it on as well.
set roles {}
proc clock_role {master} {
    if {[dict exists $::roles $master]} {
        return [dict get $::roles $master]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        give_up $::tree_key "$master lies on a clock net and has no timing view"
    }
    if {[get_property $cell is_clock_gate]} {
        set role gate
    } elseif {[get_property $cell is_sequential] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
        set role ""
    } elseif {[get_property $cell is_buffer]} {
        set role buffer
    } elseif {[get_property $cell is_inverter]} {
        set role inverter
    } else {
        set role logic
    }
    dict set ::roles $master $role
    return $role
}

# clock tree, traced from the ports on clock nets through buffers, inverters and gates to the registers
set ports {}
set nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
        lappend ports [$bterm getName]
        lappend nets $net
    }
}
if {![llength $ports]} {
    give_up $tree_key "no input port lies on a clock net"
}
set tree {}
set traced {}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $traced [$net getName]]} continue
    dict set traced [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} continue
        set role [clock_role [[$inst getMaster] getName]]
        if {$role eq "" || [dict exists $tree [$inst getName]]} continue
        dict set tree [$inst getName] $role
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# every instance but the fillers, which are counted apart
set instances {}
set fillers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $filler_masters $master]} {
        incr fillers
        continue
    }
    set name [$inst getName]
    dict set instances $name [list $master {*}[$inst getLocation] [$inst getOrient] [dict exists $tree $name]]
}
set sections [dict create instance $instances filler [dict create count $fillers]]
set tree_roles {}
dict for {name role} $tree {
    dict incr tree_roles $role
}
set tree_figure [join [lmap {role count} $tree_roles {format "%d %s" $count $role}] {, }]
puts "clock tree from [join $ports {, }]: [dict size $tree] cells ($tree_figure) on [dict size $traced] nets"
if {$side eq "base"} {
    finish_session $sections
    exit 0
}

# against the base
set snapshot [read_snapshot $key]
set base [snapshot_section $snapshot instance]
set base_fillers [snapshot_section $snapshot filler]
if {![dict size $base] || ![dict exists $base_fillers count]} {
    give_up $key "the snapshot of the base holds no instances"
}
set changes {added {} removed {} resized {} moved {}}
set tree_faults {}
set base_tree 0
foreach name [lsort -unique [concat [dict keys $base] [dict keys $instances]]] {
    set before [expr {[dict exists $base $name] ? [dict get $base $name] : ""}]
    set after [expr {[dict exists $instances $name] ? [dict get $instances $name] : ""}]
    lassign $before old_master old_x old_y old_orient old_tree
    lassign $after new_master new_x new_y new_orient new_tree
    set found {}
    if {$before eq ""} {
        dict lappend changes added "$name ($new_master)"
        lappend found added
    } elseif {$after eq ""} {
        dict lappend changes removed "$name ($old_master)"
        lappend found removed
    } else {
        if {$old_master ne $new_master} {
            dict lappend changes resized "$name ($old_master to $new_master)"
            lappend found "resized to $new_master"
        }
        if {$old_x != $new_x || $old_y != $new_y || $old_orient ne $new_orient} {
            dict lappend changes moved "$name ([microns $old_x] [microns $old_y] $old_orient to [microns $new_x]\
                [microns $new_y] $new_orient)"
            lappend found moved
        }
        if {$old_tree ne $new_tree} {
            lappend found [expr {$old_tree ? "off the clock tree" : "onto the clock tree"}]
        }
    }
    if {$old_tree eq "1"} {
        incr base_tree
    }
    if {($old_tree eq "1" || $new_tree eq "1") && [llength $found]} {
        lappend tree_faults "$name [join $found {, }]"
    }
}

# the four classes against the base's count, fillers left out of both
set count [dict size $base]
set limit [expr {$count * $share_limit / 100.0}]
set sum 0
foreach class {added removed resized moved} {
    incr sum [llength [dict get $changes $class]]
}
report_item $key [expr {$sum <= $limit}] [format \
    "added %d, removed %d, resized %d, moved %d: %d of %d instances, %.3f%% (limit %.0f%%, %.1f); fillers (%s) counted apart and left out: %d in the base, %d in the revision" \
    [llength [dict get $changes added]] [llength [dict get $changes removed]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] $sum $count [expr {100.0 * $sum / $count}] $share_limit $limit \
    $filler_masters [dict get $base_fillers count] $fillers]
dict for {class names} $changes {
    foreach name [lrange $names 0 [expr {$listed - 1}]] {
        puts "    $class $name"
    }
    if {[llength $names] > $listed} {
        puts "    $class ... [expr {[llength $names] - $listed}] more"
    }
}

# any change to a cell of the clock tree fails, whatever the sum
report_item $tree_key [expr {![llength $tree_faults]}] [format \
    "%d clock-tree cells in the base, %d in the revision (%s) from %s; %d changed" \
    $base_tree [dict size $tree] $tree_figure [join $ports {, }] [llength $tree_faults]]
foreach fault [lrange $tree_faults 0 [expr {$listed - 1}]] {
    puts "    clock tree: $fault"
}
finish_session $sections
