source flow/common/setup.tcl
source flow/common/scan_reorder.tcl

proc driver_of {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The tree builder would give the SRAMs a tree of their own, clocked well before the registers, so their clock pins
# leave the net while it builds and join the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set detached {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match $detached_macros [$master getName]]} {
        lappend detached $iterm
        $iterm disconnect
    }
}
puts "clock pins off the tree while it is built: [llength $detached]"

# clock wires go on M5, at 19 ohm/um against the platform's estimate of 51
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# leaves of the clk tree that reach registers through no clock gate
set leaves {}
foreach flop [instances_of SDFH*] {
    set net [[$flop findITerm CLK] getNet]
    if {[dict exists $leaves $net]} continue
    set gated 0
    set up $net
    set driver [driver_of $up]
    while {$driver ne "NULL"} {
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gated 1
            break
        }
        set up [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $up]
    }
    if {!$gated && $up eq $clock_net} {
        dict set leaves $net [[driver_of $net] getInst]
    }
}

# Each SRAM clock pin gets a buffer of its own beside it, because its 25 fF would slow the leaf it joined. The buffer
# taps the tree some levels above the nearest leaf, so that the SRAM is not clocked after the registers that feed
# it, which would add to its 50 ps input hold.
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach iterm $detached {
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest NULL
    set nearest_gap Inf
    dict for {net buffer} $leaves {
        lassign [location $buffer] x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$gap < $nearest_gap} {
            set nearest $buffer
            set nearest_gap $gap
        }
    }
    set tap [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $macro_clock_level} {incr level} {
        set driver [driver_of $tap]
        if {$driver eq "NULL"} break
        set tap [[[$driver getInst] findITerm A] getNet]
    }

    set name "clkbuf_macro_${index}"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    set macro [[$iterm getInst] getBBox]
    if {$pin_x - [$macro xMin] > [$macro xMax] - $pin_x} {
        set x [expr {[$macro xMax] + $dbu}]
    } else {
        set x [expr {[$macro xMin] - $dbu - [$macro_buffer getWidth]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s/%s behind %s on %s, the input of %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        $name [$tap getName] [$nearest getName] [microns $nearest_gap]]
    incr index
}
global_connect
detailed_placement

# port budgets count from the tree's mean arrival, so the constraints are read again over the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the chain order reads the clock arrivals at the leaves
estimate_parasitics -placement
set chain_count 0
foreach {domain count} $chains {
    incr chain_count $count
}
reorder_chains $chain_count

estimate_parasitics -placement
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt
set report [open $build/reports/$stage.latency.rpt a]
foreach iterm $detached {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach corner {slow fast} {
        with_output_to_variable text [list report_arrival -scene $corner $pin]
        puts $report "$corner $text"
    }
}
close $report
source flow/common/reports.tcl

save_stage
