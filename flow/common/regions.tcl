# registers that drive a net (toward "drivers") or load it (toward "loads"), through buffers and inverters
proc registers_on {nets toward} {
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] != ($toward eq "drivers")} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDFH|DFF)} $master]} {
                    dict set found $inst 1
                } elseif {[regexp {^(BUF|INV)} $master]} {
                    foreach other [$inst getITerms] {
                        set other_net [$other getNet]
                        if {$other_net ne "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal]
                            && [$other_net getSigType] ni {POWER GROUND}} {
                            lappend next $other_net
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return [dict keys $found]
}

# registers at the ports that match the patterns
proc port_registers {patterns} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set toward [expr {[$bterm getIoType] eq "OUTPUT" ? "drivers" : "loads"}]
                lappend found {*}[registers_on [list [$bterm getNet]] $toward]
                break
            }
        }
    }
    return [lsort -unique $found]
}

# registers at the signal pins of an instance
proc pin_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set toward [expr {[$iterm isOutputSignal] ? "loads" : "drivers"}]
        lappend found {*}[registers_on [list $net] $toward]
    }
    return [lsort -unique $found]
}

# the span of the pins that match the patterns, along one axis, in microns
proc pin_span {patterns axis} {
    set values {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set box [[lindex [$bterm getBPins] 0] getBBox]
                lappend values [microns [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]]
                break
            }
        }
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# an inclusive region: these cells stay inside the box, others may join them
proc keep_in_region {name insts box} {
    lassign [lmap value $box {expr {round($value * $::dbu)}}] llx lly urx ury
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "region %s: %d cells in %.2f %.2f %.2f %.2f" $name [llength $insts] {*}$box]
}

# Each port's buffer joins the group of the region that lies under its pin. The detailed placer keeps a cell out of
# every region whose group it is not in, so a buffer outside the group of a region at its pin lands beyond that region.
# Returns how many buffers joined a group.
proc join_port_buffers_to_regions {} {
    set core [$::block getCoreArea]
    set joined 0
    foreach bterm [$::block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} continue
        set buffer [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} continue
        set box [[lindex $pins 0] getBBox]
        # the pin's centre, brought onto the core
        set x [expr {max([$core xMin], min([$core xMax] - 1, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 1, ([$box yMin] + [$box yMax]) / 2))}]
        foreach region [$::block getRegions] {
            foreach area [$region getBoundaries] {
                if {$x >= [$area xMin] && $x < [$area xMax] && $y >= [$area yMin] && $y < [$area yMax]} {
                    [lindex [$region getGroups] 0] addInst $buffer
                    incr joined
                    break
                }
            }
            if {[$buffer getGroup] ne "NULL"} break
        }
    }
    return $joined
}
