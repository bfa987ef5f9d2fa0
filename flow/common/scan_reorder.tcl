# The chains were stitched by location before the tree existed, so about two hops in three joined registers on
# different leaf nets, and at the fast corner most of those missed hold. After the tree each chain keeps its
# registers and its last register, and is put in order again leaf net by leaf net along the tree, so that few hops
# join two leaves and those that do join near leaves.

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the scan input or port that a net feeds, through buffers: {kind object load}, load being the pin on the net itself
proc scan_successors {net} {
    set found {}
    set queue [list [list $net NULL]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net load
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $load]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set first [expr {$load eq "NULL" ? $iterm : $load}]
            if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [list flop $inst $first]
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [buffer_output $inst]
                if {$next ne "NULL"} {
                    lappend queue [list $next $first]
                }
            }
        }
    }
    return $found
}

# registers of a chain in order, with the net that feeds the first and the pin that leads to scan_out
proc chain_walk {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set head NULL
    set flops {}
    while 1 {
        set successors [scan_successors $net]
        if {[llength $successors] != 1} {
            error "scan chain $index has [llength $successors] successors after [llength $flops] registers"
        }
        lassign [lindex $successors 0] kind object load
        if {$kind eq "port"} {
            return [list $head $flops $load]
        }
        if {$head eq "NULL"} {
            set head [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

# a buffer left with no load goes, and the buffers before it
proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc leaf_of {flop} {
    [[$flop findITerm CLK] getNet] getName
}

proc distance {first second} {
    lassign [location $first] x1 y1
    lassign [location $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the net that feeds a clock net through a buffer or a clock gate, or NULL at the root
proc clock_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [[$inst findITerm CLK] getNet]
        }
        if {[regexp {^(BUF|INV|HB)} $master]} {
            return [[$inst findITerm A] getNet]
        }
    }
    return NULL
}

# mean clock arrival at a register over the corners, midway between early and late
proc clock_arrival {flop} {
    set pin [get_pins [$flop getName]/CLK]
    set times {}
    foreach scene [sta::scenes] {
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 3 $pin]
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no clock arrival at [$flop getName]/CLK"
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# the clock nets from a register's leaf up to the root, as keys of the tree below
proc branch_keys {flop} {
    set net [[$flop findITerm CLK] getNet]
    set keys [list "flops [$net getName]"]
    while {$net ne "NULL"} {
        lappend keys "net [$net getName]"
        set net [clock_input $net]
    }
    return $keys
}

# Hold on a hop between leaves loses the derates of the clock path below their common buffer, so the leaves follow
# the tree depth first, and siblings go latest first so that no hop captures later than it launches. The first and
# the last register keep their places beside the scan ports, so their branches come first and last.
proc leaf_order {flops} {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set groups {}
    foreach flop $flops {
        dict lappend groups [leaf_of $flop] $flop
    }

    set children {}
    set arrivals {}
    set roots {}
    dict for {leaf members} $groups {
        set time [clock_arrival [lindex $members 0]]
        set keys [branch_keys [lindex $members 0]]
        foreach key $keys parent [lrange $keys 1 end] {
            dict lappend arrivals $key $time
            if {$parent eq ""} {
                if {$key ni $roots} {
                    lappend roots $key
                }
            } elseif {![dict exists $children $parent] || $key ni [dict get $children $parent]} {
                dict lappend children $parent $key
            }
        }
    }
    set opening_keys [branch_keys $first]
    set closing_keys [branch_keys $last]

    set leaves {}
    set pending $roots
    while {[llength $pending]} {
        set pending [lassign $pending key]
        lassign $key kind name
        if {$kind eq "flops"} {
            lappend leaves $name
            continue
        }
        set ranked {}
        foreach child [dict get $children $key] {
            set times [dict get $arrivals $child]
            if {$child in $opening_keys} {
                set mean Inf
            } elseif {$child in $closing_keys} {
                set mean -Inf
            } else {
                set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
            }
            lappend ranked [list $child $mean]
        }
        set pending [concat [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}] $pending]
    }

    # registers of a leaf by nearest neighbour
    set order [list $first]
    set previous $first
    foreach leaf $leaves {
        set left [lsearch -all -inline -not -exact [dict get $groups $leaf] $first]
        set left [lsearch -all -inline -not -exact $left $last]
        while {[llength $left]} {
            set best 0
            set best_distance Inf
            for {set i 0} {$i < [llength $left]} {incr i} {
                set gap [distance $previous [lindex $left $i]]
                if {$gap < $best_distance} {
                    set best $i
                    set best_distance $gap
                }
            }
            set previous [lindex $left $best]
            lappend order $previous
            set left [lreplace $left $best $best]
        }
    }
    lappend order $last
    if {[llength $order] != [llength $flops]} {
        error "chain order holds [llength $order] of [llength $flops] registers"
    }
    return $order
}

proc leaf_hops {flops} {
    set hops 0
    foreach first [lrange $flops 0 end-1] second [lrange $flops 1 end] {
        if {[leaf_of $first] ne [leaf_of $second]} {
            incr hops
        }
    }
    return $hops
}

proc reorder_chains {count} {
    for {set index 0} {$index < $count} {incr index} {
        lassign [chain_walk $index] head flops tail
        set order [leaf_order $flops]
        set before [leaf_hops $flops]

        set previous $head
        foreach flop $order {
            set si [$flop findITerm SI]
            set old [$si getNet]
            if {$old ne $previous} {
                $si disconnect
                $si connect $previous
                remove_idle_buffers $old
            }
            set previous [[$flop findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            set old [$tail getNet]
            $tail disconnect
            $tail connect $previous
            remove_idle_buffers $old
        }

        lassign [chain_walk $index] head check tail
        if {$check ne $order} {
            error "scan chain $index did not take its new order"
        }
        puts "scan chain $index: [llength $order] registers, hops between leaf nets $before before, [leaf_hops $order] after"
    }
}
