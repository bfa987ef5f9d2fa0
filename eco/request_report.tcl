set corner $::env(REPORT_CORNER)
set input $::env(REPORT_INPUT)
foreach name {REPORT_INPUT REPORT_SPEF REPORT_SDC} {
    if {![file readable $::env($name)] || [file size $::env($name)] == 0} {
        error "$name is not a readable file ($::env($name))"
    }
}
set_thread_count $::env(THREADS)

# one corner a session, as sign-off times them
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $input
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    expr {double($value) / $::dbu}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the larger of the rise and fall values of a pin property, in ps
proc worst_of {object property} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $object ${property}_$edge]
        if {$value eq "" || ![string is double -strict $value]} {
            error "no $property at [get_full_name $object]"
        }
        lappend values $value
    }
    tcl::mathfunc::max {*}$values
}

# pins, port buffers and their distance, centre to centre
set distances {}
set lines {}
set names [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match req_* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach name $names {
    set bterm [$block findBTerm $name]
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        error "$name reaches [llength $iterms] cell pins, expected its port buffer alone"
    }
    set iterm [lindex $iterms 0]
    set buffer [$iterm getInst]
    lassign [centre [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    lassign [centre [$buffer getBBox]] buffer_x buffer_y
    set distance [microns [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]]
    lappend distances $distance

    set port [get_ports $name]
    if {[$bterm getIoType] eq "INPUT"} {
        set buffer_input [get_pins [$buffer getName]/[[$iterm getMTerm] getName]]
    } else {
        set buffer_input [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == input"]
    }
    dict set slew_port $name [worst_of $port slew_max]
    dict set slew_buffer $name [worst_of $buffer_input slew_max]
    dict set setup $name [get_property $port slack_max]
    dict set hold $name [get_property $port slack_min]
    lappend lines [format "%-14s %-6s pin %7.3f %6.3f  %-12s %-20s at %7.3f %7.3f  %6.2f um  slew %5.1f / %5.1f ps  setup %7.1f  hold %6.1f" \
        $name [string tolower [$bterm getIoType]] [microns $pin_x] [microns $pin_y] [$buffer getName] [[$buffer getMaster] getName] \
        [microns $buffer_x] [microns $buffer_y] $distance [dict get $slew_port $name] [dict get $slew_buffer $name] \
        [dict get $setup $name] [dict get $hold $name]]
}
if {![llength $distances]} {
    error "$input has no request ports"
}
puts [join $lines \n]

# summary by direction
proc worst {values pick} {
    tcl::mathfunc::$pick {*}$values
}
set total 0.0
foreach distance $distances {
    set total [expr {$total + $distance}]
}
puts [format "request report %s: %d ports, buffer distance max %.2f um, mean %.2f um" \
    $corner [llength $distances] [worst $distances max] [expr {$total / [llength $distances]}]]
foreach direction {output input} {
    set names [lmap bterm [$block getBTerms] {
        expr {[string match req_* [$bterm getName]] && [string tolower [$bterm getIoType]] eq $direction ? [$bterm getName] : [continue]}
    }]
    puts [format "request report %s %s: %d ports, worst setup %.1f ps, worst hold %.1f ps, slew at pin max %.1f ps, at buffer input max %.1f ps" \
        $corner $direction [llength $names] \
        [worst [lmap name $names {dict get $setup $name}] min] [worst [lmap name $names {dict get $hold $name}] min] \
        [worst [lmap name $names {dict get $slew_port $name}] max] [worst [lmap name $names {dict get $slew_buffer $name}] max]]
}
