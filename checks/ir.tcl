source checks/items.tcl

# Static drop at the typical corner on the sign-off's workload. Stands in while the sign-off's own power and
# drop cannot run on the lane (signoff/pending). The solver draws each instance's current at one node of its
# supply pin, so a macro's whole current enters the grid at one point.

set level $::env(CHECK_LEVEL)
set short [expr {$level eq "wfe_lane" ? "lane" : "top"}]
set supply $::env(CHECK_SUPPLY)

# limit and macro powers of the locked limits
set limit ""
set macro_mw {}
set file [open $::env(CHECK_LIMITS)]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
        set limit $value
    }
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $file
if {$limit eq ""} {
    report_error ${short}_ir "no ir_drop_pct in $::env(CHECK_LIMITS)"
    finish_items "ir check of $level"
}

# hardened blocks at their own totals, as this check wrote them for their level
foreach {master path} [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}] {
    if {[catch {set file [open $path]; gets $file value; close $file}] || ![string is double -strict $value]} {
        report_error ${short}_ir "no total power of $master in $path"
        finish_items "ir check of $level"
    }
    dict set macro_mw $master $value
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_INPUT)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    report_error ${short}_ir "$::env(CHECK_INPUT) holds [$block getName], not $level"
    finish_items "ir check of $level"
}

# instance powers of the sign-off's workload, in W
set watts {}
if {[catch {
    set file [open $::env(CHECK_POWER)]
    gets $file header
    set columns [split $header \t]
    if {[lindex $columns 0] ne "instance" || [lindex $columns end] ne "total_w"} {
        error "header $header"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        dict set watts [lindex $fields 0] [lindex $fields end]
    }
    close $file
} message]} {
    report_error ${short}_ir "cannot read $::env(CHECK_POWER): $message"
    finish_items "ir check of $level"
}

set total 0.0
set missing {}
set used {}
set macros {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set power 0.0
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
    } elseif {![regexp {^(FILLER|TAPCELL)} $master]} {
        lappend missing $name
    }
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + [dict get $macro_mw $master] / 1e3}]
        dict incr used $master
        lappend macros $name
    }
    set total [expr {$total + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set unused [lmap master [dict keys $macro_mw] {expr {[dict exists $used $master] ? [continue] : $master}}]
report_item ${short}_ir_power [expr {[llength $missing] == 0}] \
    [format "%.3f mW on %d instances, macros %s at the limits' powers%s; %d instances without a power%s" \
        [expr {$total * 1e3}] [dict size $watts] [join [lmap {master count} $used {format "%d %s" $count $master}] {, }] \
        [expr {[llength $unused] ? ", none of [join $unused {, }] in the layout" : ""}] [llength $missing] \
        [expr {[llength $missing] ? ": [join [lrange $missing 0 4] {, }]" : ""}]]
if {[info exists ::env(CHECK_TOTAL_OUT)]} {
    set file [open $::env(CHECK_TOTAL_OUT) w]
    puts $file [format %.4f [expr {$total * 1e3}]]
    close $file
}

# each net fed at its supply pins
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
}
foreach net {VDD VSS} {
    set csv $::env(CHECK_FOLDER)/ir_${short}_$net.csv
    file delete $csv
    analyze_power_grid -net $net -voltage_file $csv
    if {![file readable $csv]} {
        report_error ${short}_ir_$net "the solver wrote no voltages"
        continue
    }

    # worst drop over all nodes, and apart at the macros' nodes and the cells'
    set file [open $csv]
    gets $file
    set worst 0.0
    set worst_cell 0.0
    set worst_macro 0.0
    set where ""
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name pin layer x y volts
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {[string map {\\ {}} $name] in $macros} {
            set worst_macro [expr {max($worst_macro, $drop)}]
        } else {
            set worst_cell [expr {max($worst_cell, $drop)}]
        }
        if {$drop > $worst} {
            set worst $drop
            set where "$name at $x $y"
        }
    }
    close $file
    set percent [expr {100.0 * $worst / $supply}]
    report_item ${short}_ir_$net [expr {$percent <= $limit}] \
        [format "%.2f%% (%.2f mV at %s); cells %.2f%%, macro nodes %.2f%%; limit %.1f%%" $percent [expr {$worst * 1e3}] \
            $where [expr {100.0 * $worst_cell / $supply}] [expr {100.0 * $worst_macro / $supply}] $limit]
}

finish_items "ir check of $level"
