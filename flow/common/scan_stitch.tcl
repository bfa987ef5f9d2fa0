source flow/common/setup.tcl

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$flop getName]"
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# items are {object x y}; columns of the given width across the chain's direction, walked up and down in turn
proc serpentine {items along width reverse} {
    set across [expr {3 - $along}]
    set columns {}
    foreach item $items {
        dict lappend columns [expr {int([lindex $item $along] / $width)}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$reverse} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set column [lsort -integer -index $across [dict get $columns $key]]
        if {!$up} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set up [expr {!$up}]
    }
    return $order
}

# a chain runs out along one half of its band and back along the other, so that both ends lie at the scan ports' edge
proc chain_order {items along width from_high} {
    set across [expr {3 - $along}]
    set sorted [lsort -integer -index $across $items]
    set half [expr {[llength $sorted] / 2}]
    concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $along $width $from_high] \
           [serpentine [lrange $sorted $half end] $along $width [expr {!$from_high}]]
}

# the first stage of a synchronizer takes its data from another clock domain or an asynchronous port,
# through buffers and inverters at most
proc first_synchronizer_stage {flop domains} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in $::asynchronous_ports}]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        if {[dict exists $domains $source]} {
            return [expr {[dict get $domains $source] ne [dict get $domains $flop]}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

set scan_flops [instances_of SDFH*]
set domains {}
foreach flop $scan_flops {
    dict set domains $flop [clock_domain $flop]
}
set first_stages [lmap flop $scan_flops {expr {[first_synchronizer_stage $flop $domains] ? [$flop getName] : [continue]}}]
puts "first synchronizer stages: [llength $first_stages] ([join $first_stages {, }])"

# chains: the band across the chain's direction is cut so that each chain has the same number of registers
set along [expr {[lindex $chain_direction 0] eq "x" ? 1 : 2}]
set from_high [expr {[lindex $chain_direction 1] eq "high"}]
set across [expr {3 - $along}]
set port_index 0
set chain_lists {}
foreach {domain count} $chains {
    set items {}
    dict for {flop flop_domain} $domains {
        if {$flop_domain eq $domain} {
            lappend items [list $flop {*}[location $flop]]
        }
    }
    set items [lsort -integer -index $across $items]
    set size [expr {int(ceil(double([llength $items]) / $count))}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set band [lrange $items [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set order [lmap item [chain_order $band $along [expr {$chain_column_width * $::dbu}] $from_high] {lindex $item 0}]

        # a chain never ends on the first stage of a synchronizer: the last register that is none moves to the end
        for {set keep [expr {[llength $order] - 1}]} {$keep >= 0 && [first_synchronizer_stage [lindex $order $keep] $domains]} {incr keep -1} {}
        if {$keep < 0} {
            error "scan chain $port_index holds only first synchronizer stages"
        }
        set order [concat [lreplace $order $keep $keep] [list [lindex $order $keep]]]
        lappend chain_lists $port_index $domain $order
        incr port_index
    }
}

# stitch: scan_in to SI of the first register, QN to SI along the chain, QN of the last to scan_out
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$flop getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# a constant that drives nothing any more goes, with the tie cell and buffers behind it
proc remove_constant_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set next [[$inst findITerm A] getNet]
            } elseif {![string match TIE* $master]} {
                error "[$net getName] is driven by [$inst getName], not by a constant"
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach {index domain order} $chain_lists {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {[llength [$in_net getITerms]] > 0} {
        error "scan_in\[$index\] already drives logic"
    }

    set previous $in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [output_net $flop]
    }

    # the RTL ties scan_out low until the chain is stitched
    set old_net [$scan_out getNet]
    $scan_out connect $previous
    remove_constant_driver $old_net

    puts "scan chain $index: $domain, [llength $order] registers, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# scan_en: a tree of buffers, each driving the nearest sinks
set tree_buffer [[ord::get_db] findMaster $scan_enable_buffer]
set sinks {}
foreach iterm [$scan_enable getITerms] {
    lappend sinks [list $iterm {*}[location [$iterm getInst]]]
}
set level 0
while {[llength $sinks] > $scan_enable_fanout} {
    set ordered [serpentine $sinks 1 [expr {int($scan_enable_column * $::dbu)}] 0]
    # groups of scan_enable_fanout sinks in that order; where the settings give scan_enable_span (um), a group also
    # ends before a sink that would stretch its box beyond that half perimeter
    set groups {}
    if {[info exists scan_enable_span]} {
        set span [expr {$scan_enable_span * $::dbu}]
        set group {}
        foreach sink $ordered {
            if {[llength $group] > 0} {
                set xs [concat [lmap member $group {lindex $member 1}] [lindex $sink 1]]
                set ys [concat [lmap member $group {lindex $member 2}] [lindex $sink 2]]
                set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                if {[llength $group] >= $scan_enable_fanout || $perimeter > $span} {
                    lappend groups $group
                    set group {}
                }
            }
            lappend group $sink
        }
        lappend groups $group
    } else {
        for {set first 0} {$first < [llength $ordered]} {incr first $scan_enable_fanout} {
            lappend groups [lrange $ordered $first [expr {$first + $scan_enable_fanout - 1}]]
        }
    }
    set next {}
    foreach group $groups {
        set name "scan_en_tree_${level}_[llength $next]"
        set buffer [odb::dbInst_create $block $tree_buffer $name]
        set net [odb::dbNet_create $block "${name}_net"]
        set x [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
        set y [expr {int([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        set input [$buffer findITerm A]
        $input connect $scan_enable
        lappend next [list $input $x $y]
    }
    puts "scan_en tree level $level: [llength $next] buffers"
    set sinks $next
    incr level
}

# The port is held by case analysis, so repair leaves its net alone; its own buffer beside the pin drives the top
# of the tree, which spans the die.
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_root_buffer] scan_en_tree_root]
set root_net [odb::dbNet_create $block scan_en_tree_root_net]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
$root setLocation $x $y
$root setPlacementStatus PLACED
[$root findITerm Y] connect $root_net
foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm A] connect $scan_enable
puts "scan_en root buffer drives [llength $sinks] pins"

global_connect
check_supply_pins
check_constrained

save_stage
