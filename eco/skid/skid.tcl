source flow/common/setup.tcl
source eco/skid/settings.tcl

# the ECO's stages are written beside release 1.3's top, never over it
set build $::env(ECO_FOLDER)

set edits $::env(ECO_EDITS)
set placed_db $::env(ECO_PLACED)
file mkdir $build/reports
set record [open $build/reports/$stage.eco.rpt w]
proc record {text} {
    puts $text
    puts $::record $text
    flush $::record
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# nets whose pins change lose their wires and are routed again
set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $::touched} {
        lappend ::touched $net
    }
}

# the patch's edits
set base_insts {}
foreach inst [$block getInsts] {
    dict set base_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set new_insts {}
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    odb::dbNet_create $::block $name
}
proc eco_inst {name master} {
    if {[$::block findInst $name] ne "NULL"} {
        error "instance $name exists already"
    }
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    lappend ::new_insts [odb::dbInst_create $::block $cell $name]
}
proc eco_connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set net [find_net $net_name]
    touch [$iterm getNet]
    touch $net
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
proc eco_destroy {inst_name} {
    set inst [find_inst $inst_name]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
            lappend nets $net
        }
    }
    lappend ::removed $inst_name
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            set ::touched [lsearch -all -inline -not -exact $::touched $net]
            odb::dbNet_destroy $net
        }
    }
}
set removed {}

# clock arrivals at SS and FF, in ps
set new_flops {}
proc late_arrival {iterm scene} {
    # the report runs at the global level, so the pin and its text are global
    set ::arrival_pin [sta::db_to_sta_pin $iterm]
    set ::arrival_scene $scene
    if {[catch {with_output_to_variable ::arrival_text {report_arrival -scene $::arrival_scene -digits 3 $::arrival_pin}} message]} {
        error "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]: $message"
    }
    set worst ""
    foreach {- rise_early rise_late} [regexp -all -inline {r (\S+):(\S+)} $::arrival_text] {
        if {[string is double -strict $rise_late]} {
            set worst [expr {$worst eq "" ? $rise_late : max($worst, $rise_late)}]
        }
    }
    if {$worst eq ""} {
        error "no clock arrival at [[$iterm getInst] getName]"
    }
    return $worst
}
proc leaf_sinks {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && $iterm ne "NULL" ? $iterm : [continue]}}
}
proc leaf_arrivals {net} {
    set values {}
    foreach iterm [leaf_sinks $net] {
        if {[$iterm getInst] in $::new_flops} continue
        foreach scene {slow fast} {
            dict set values [list [$iterm getInst] $scene] [late_arrival $iterm $scene]
        }
    }
    return $values
}
proc worst_change {before net} {
    set after [leaf_arrivals $net]
    set worst 0.0
    dict for {inst value} $before {
        set worst [expr {max($worst, abs([dict get $after $inst] - $value))}]
    }
    return $worst
}

remove_fillers
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -start_incremental

# the pulse registers' arrivals and those of their leaves, before anything changes
estimate_parasitics -placement
set pulse_base {}
set pulse_leaf_base {}
foreach inst [$block getInsts] {
    if {![regexp {^u_req\.(fetch|group)_pulse} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    foreach scene {slow fast} {
        dict set pulse_base [list [$inst getName] $scene] [late_arrival $clock_pin $scene]
    }
    dict set pulse_leaf_base [$inst getName] [leaf_arrivals [$clock_pin getNet]]
}

source $edits
record "patch: [llength $new_insts] cells added, [llength $removed] removed ([join $removed {, }])"

# placement
set region [$block findRegion $request_region]
if {$region eq "NULL"} {
    error "no region $request_region"
}
set group [lindex [$region getGroups] 0]
set region_box [lindex [$region getBoundaries] 0]

# every new cell starts at the centre of the placed cells that it shares a net with (nets of up to 40 pins), in two
# rounds so that cells joined only to new cells follow those; the skid register's flops start on their partners
proc anchor {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [centre $cell] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}
# database names escape the brackets of a register's bit
proc base_named {prefix} {
    set found {}
    foreach name [dict keys $::base_insts] {
        if {[string first $prefix $name] == 0} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "$prefix* matches [llength $found] instances of the base"
    }
    return [find_inst [lindex $found 0]]
}
proc partner_of {inst} {
    set name [$inst getName]
    if {[regexp {^u_req\.skid_data\\\[(\d+)\\\]$} $name -> bit]} {
        return [base_named "u_req.req_data\\\[[expr {$bit + 32}]\\\]"]
    }
    if {$name eq "u_req.skid_valid"} {
        return [base_named u_req.req_valid]
    }
    return NULL
}
proc clamp_to_region {x y} {
    set box $::region_box
    set x [expr {max([$box xMin], min($x, [$box xMax] - 1))}]
    set y [expr {max([$box yMin], min($y, [$box yMax] - 1))}]
    list $x $y
}
foreach round {1 2} {
    foreach inst $new_insts {
        if {[$inst getPlacementStatus] ne "NONE"} continue
        set partner [partner_of $inst]
        set spot [expr {$partner ne "NULL" ? [centre $partner] : [anchor $inst]}]
        if {![llength $spot]} continue
        $inst setLocation {*}[clamp_to_region {*}$spot]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "[$inst getName] has no placed neighbour to start from"
    }
    $group addInst $inst
}

# the pulse registers join the region beside the output register's valid bit
set valid_flop [partner_of [find_inst u_req.skid_valid]]
set moved {}
foreach prefix {u_req.fetch_pulse u_req.group_pulse} {
    set pulse [base_named $prefix]
    lassign [centre $valid_flop] x y
    $pulse setLocation {*}[clamp_to_region $x $y]
    $group addInst $pulse
    lappend moved $pulse
    foreach iterm [$pulse getITerms] {
        touch [$iterm getNet]
    }
}

# scan enable: the new flops take it from scan-enable buffers of their own, under the parent of the output
# register's scan-enable buffers, split west and east by their starting places
set new_flops [lmap inst $new_insts {expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set se_parents {}
foreach inst $new_flops {
    set partner [partner_of $inst]
    set se_driver [driver_of [[$partner findITerm SE] getNet]]
    if {$se_driver eq "NULL"} {
        error "the scan enable of [$partner getName] has no driving buffer"
    }
    dict incr se_parents [[[$se_driver getInst] findITerm A] getNet]
}
# the parent that most of the partners' buffers hang on
set se_parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $se_parents] 0]
record "scan enable: the partners' buffers hang on [join [lmap {net count} $se_parents {format "%s (%d)" [$net getName] $count}] {, }]"
set ordered [lsort -integer -index 1 [lmap inst $new_flops {list $inst {*}[centre $inst]}]]
set half [expr {([llength $ordered] + 1) / 2}]
set se_buffers {}
set se_master [[ord::get_db] findMaster $scan_enable_buffer]
foreach {index part} [list 0 [lrange $ordered 0 [expr {$half - 1}]] 1 [lrange $ordered $half end]] {
    if {[llength $part] > $scan_enable_fanout} {
        error "[llength $part] new flops on one scan-enable buffer, over $scan_enable_fanout"
    }
    set name "scan_en_tree_skid_$index"
    set buffer [odb::dbInst_create $block $se_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $se_parent
    [$buffer findITerm Y] connect $net
    foreach item $part {
        [[lindex $item 0] findITerm SE] connect $net
    }
    set x [expr {int([tcl::mathop::+ {*}[lmap item $part {lindex $item 1}]] / [llength $part])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap item $part {lindex $item 2}]] / [llength $part])}]
    $buffer setLocation {*}[clamp_to_region $x $y]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    lappend new_insts $buffer
    lappend se_buffers $buffer
    touch $se_parent
    touch $net
}
record "scan enable: [llength $se_buffers] new buffers under [$se_parent getName]"

# legalize the new cells and the pulse registers only; every other cell is held where it is
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || $inst in $moved} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set overlap 0
foreach inst [concat $new_insts $moved] {
    lassign [centre $inst] x y
    if {$x >= round($keep_west_of * $dbu)} {
        incr overlap
        record "placement: [$inst getName] at x = [format %.2f [microns $x]] um, in the region shared with lane 3's registers"
    }
}
if {$overlap} {
    error "$overlap new or moved cells in the region shared with lane 3's registers"
}
foreach pulse $moved {
    set name [$pulse getName]
    lassign [lindex [dict get $base_insts $name] 1] x0 y0
    lassign [$pulse getLocation] x1 y1
    record [format "moved: %s from (%.2f, %.2f) to (%.2f, %.2f) um" $name [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

# scan chains
# The partner's scan successor is the SI pin or scan-out port that its output reaches through buffers alone.
proc scan_successor {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list bterm $bterm $net]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list iterm $iterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
                set out [$inst findITerm Y]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    # a buffer on the way: the chain link is the buffer's input
                    set found [scan_successor [$out getNet]]
                    if {[llength $found]} {
                        return [list iterm [$inst findITerm A] $net]
                    }
                }
            }
        }
        return {}
    }
    return {}
}
# the chains, traced from the scan inputs through buffers and inverters to each flop's SI
proc next_scan_flop {net depth} {
    if {$depth > 8} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(HB|BUF|INV)} [[$inst getMaster] getName]]} {
            set out [$inst findITerm Y]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                set found [next_scan_flop [$out getNet] [expr {$depth + 1}]]
                if {$found ne "NULL"} {
                    return $found
                }
            }
        }
    }
    return NULL
}
set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set count 0
    while {[set inst [next_scan_flop $net 0]] ne "NULL"} {
        if {[dict exists $chain_of $inst]} {
            error "scan chain $index meets [$inst getName] twice"
        }
        dict set chain_of $inst $index
        incr count
        set net [[$inst findITerm QN] getNet]
    }
    dict set chain_length $index $count
}

# The new flops go to the chains that hold the output register, each next to a register of its chain, so that
# those chains end as nearly equal in length as the count allows; a flop follows its own partner where its
# partner's chain has room.
set request_flops {}
foreach name [dict keys $base_insts] {
    if {[regexp {^u_req\.req_(data|valid)} $name]} {
        set inst [find_inst $name]
        if {![dict exists $chain_of $inst]} {
            error "$name is on no chain traced from the scan inputs"
        }
        dict lappend request_flops [dict get $chain_of $inst] $inst
    }
}
set request_chains [lsort -integer [dict keys $request_flops]]
set quota {}
foreach chain $request_chains {
    dict set quota $chain 0
}
foreach flop $new_flops {
    set shortest ""
    foreach chain $request_chains {
        set length [expr {[dict get $chain_length $chain] + [dict get $quota $chain]}]
        if {$shortest eq "" || $length < [lindex $shortest 1]} {
            set shortest [list $chain $length]
        }
    }
    dict incr quota [lindex $shortest 0]
}
set anchor_of {}
foreach flop $new_flops {
    set partner [partner_of $flop]
    set chain [dict get $chain_of $partner]
    if {[dict get $quota $chain] > 0} {
        dict set anchor_of $flop $partner
        dict incr quota $chain -1
    }
}
foreach flop $new_flops {
    if {[dict exists $anchor_of $flop]} continue
    lassign [centre $flop] fx fy
    set nearest ""
    foreach chain $request_chains {
        if {[dict get $quota $chain] == 0} continue
        foreach other [dict get $request_flops $chain] {
            lassign [centre $other] x y
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $other $distance $chain]
            }
        }
    }
    dict set anchor_of $flop [lindex $nearest 0]
    dict incr quota [lindex $nearest 2] -1
}

# each new flop goes in right after its anchor
set added_to {}
foreach chain $request_chains {
    dict set added_to $chain 0
}
foreach flop $new_flops {
    set anchor [dict get $anchor_of $flop]
    dict incr added_to [dict get $chain_of $anchor]
    set out_net [[$anchor findITerm QN] getNet]
    set link [scan_successor $out_net]
    if {![llength $link]} {
        error "no scan successor found behind [$anchor getName]"
    }
    lassign $link kind object net
    set new_out [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $out_net
    if {$kind eq "bterm"} {
        $object connect $new_out
    } else {
        $object disconnect
        $object connect $new_out
    }
    touch $out_net
    touch $new_out
}
foreach chain $request_chains {
    record [format "scan: chain %d holds %d of the output register's flops and goes from %d to %d flops" $chain \
        [llength [dict get $request_flops $chain]] [dict get $chain_length $chain] \
        [expr {[dict get $chain_length $chain] + [dict get $added_to $chain]}]]
}

# clock
# Every existing flop's arrival must stay within $clock_arrival_limit ps of the base's at SS and FF (finding R5-1).
# The new flops are first shared over the output register's leaves, in inverse proportion to each leaf's change per
# new sink. Where no share keeps every leaf within the limit less a margin, they take one new leaf buffer instead.
# The patch hangs the new flops on the clock port's net, which would load the root: they are taken off it before
# the base's arrivals are read.
set clock_root [[[lindex $new_flops 0] findITerm CLK] getNet]
foreach flop $new_flops {
    [$flop findITerm CLK] disconnect
}
set touched [lsearch -all -inline -not -exact $touched $clock_root]
estimate_parasitics -placement
set leaves {}
foreach flop $new_flops {
    set partner [partner_of $flop]
    set net [[$partner findITerm CLK] getNet]
    if {$net ni $leaves} {
        lappend leaves $net
    }
}
# every output-register flop's leaf is a candidate
foreach name [dict keys $base_insts] {
    if {[regexp {^u_req\.req_(data|valid)} $name]} {
        set net [[[find_inst $name] findITerm CLK] getNet]
        if {$net ni $leaves} {
            lappend leaves $net
        }
    }
}
set base_arrivals {}
foreach net $leaves {
    dict set base_arrivals $net [leaf_arrivals $net]
}
set per_sink {}
foreach net $leaves {
    foreach flop $new_flops {
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $net
    }
    estimate_parasitics -placement
    set change [worst_change [dict get $base_arrivals $net] $net]
    dict set per_sink $net [expr {max($change / [llength $new_flops], 0.01)}]
    record [format "clock: %s (%s) moves by %.2f ps with all %d new flops, %.3f ps a sink" [$net getName] \
        [[[driver_of $net] getInst] getName] $change [llength $new_flops] [dict get $per_sink $net]]
    foreach flop $new_flops {
        [$flop findITerm CLK] disconnect
    }
}
# shares in inverse proportion to the change per sink, rounded so that they add up
set weights [lmap net $leaves {expr {1.0 / [dict get $per_sink $net]}}]
set total [tcl::mathop::+ {*}$weights]
set quota {}
set given 0
foreach net $leaves weight $weights {
    set share [expr {int(floor([llength $new_flops] * $weight / $total))}]
    dict set quota $net $share
    incr given $share
}
while {$given < [llength $new_flops]} {
    set best ""
    foreach net $leaves {
        set after [expr {([dict get $quota $net] + 1) * [dict get $per_sink $net]}]
        if {$best eq "" || $after < [lindex $best 1]} {
            set best [list $net $after]
        }
    }
    dict incr quota [lindex $best 0]
    incr given
}
# each new flop to the nearest leaf buffer with room, nearest pairs first
set pairs {}
foreach flop $new_flops {
    lassign [centre $flop] fx fy
    foreach net $leaves {
        lassign [centre [[driver_of $net] getInst]] bx by
        lappend pairs [list [expr {abs($fx - $bx) + abs($fy - $by)}] $flop $net]
    }
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair - flop net
    if {[dict exists $assigned $flop] || [dict get $quota $net] == 0} continue
    dict set assigned $flop $net
    dict incr quota $net -1
}
foreach flop $new_flops {
    [$flop findITerm CLK] connect [dict get $assigned $flop]
}

# The changes do not add up linearly, so the share is then corrected one flop at a time: the new flop farthest
# from the worst leaf's buffer moves to the leaf with the smallest change, once at most, until every leaf is within
# the limit less a margin for the check's own session.
proc leaf_changes {} {
    estimate_parasitics -placement
    set changes {}
    foreach net $::leaves {
        dict set changes $net [worst_change [dict get $::base_arrivals $net] $net]
    }
    return $changes
}
set clock_target [expr {$clock_arrival_limit - $clock_arrival_margin}]
set shifted_flops {}
for {set round 0} {$round < 2 * [llength $new_flops]} {incr round} {
    set changes [leaf_changes]
    set order [lsort -real -stride 2 -index 1 -decreasing $changes]
    lassign $order worst_net worst_change
    if {$worst_change <= $clock_target} break
    set best_net [lindex $order end-1]
    if {[dict get $changes $best_net] > $clock_target - 0.5} {
        record [format "clock: no leaf has room, the smallest change being %.2f ps and the largest %.2f ps" \
            [dict get $changes $best_net] $worst_change]
        break
    }
    lassign [centre [[driver_of $worst_net] getInst]] bx by
    set farthest ""
    foreach flop $new_flops {
        if {[dict get $assigned $flop] ne $worst_net || $flop in $shifted_flops} continue
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $bx) + abs($fy - $by)}]
        if {$farthest eq "" || $distance > [lindex $farthest 1]} {
            set farthest [list $flop $distance]
        }
    }
    if {$farthest eq ""} {
        record [format "clock: every new flop on %s (%.2f ps) has been moved once already" [$worst_net getName] $worst_change]
        break
    }
    set flop [lindex $farthest 0]
    lappend shifted_flops $flop
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $best_net
    dict set assigned $flop $best_net
    record [format "clock: %s moves from %s (%.2f ps) to %s (%.2f ps)" [$flop getName] [$worst_net getName] \
        $worst_change [$best_net getName] [dict get $changes $best_net]]
}
set worst_clock 0.0
foreach net $leaves {
    set worst_clock [expr {max($worst_clock, [dict get [leaf_changes] $net])}]
}
set clock_nets $leaves
if {$worst_clock <= $clock_target} {
    estimate_parasitics -placement
    foreach net $leaves {
        set count [llength [lmap flop $new_flops {expr {[dict get $assigned $flop] eq $net ? 1 : [continue]}}]]
        set change [worst_change [dict get $base_arrivals $net] $net]
        record [format "clock: %s takes %d new flops, %d sinks in all; its existing flops move by %.2f ps at most, SS and FF" \
            [$net getName] $count [llength [leaf_sinks $net]] $change]
        touch $net
    }
} else {
    # The new flops hang on one new leaf buffer instead, under the parent that drives most of the output register's
    # leaves, and of the sibling's master that has the fewest sinks. Only that parent's load changes, so its other
    # leaves are the flops to compare.
    foreach flop $new_flops {
        [$flop findITerm CLK] disconnect
    }
    set parents {}
    foreach net $leaves {
        dict incr parents [[[[driver_of $net] getInst] findITerm A] getNet]
    }
    set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
    set siblings {}
    set model ""
    foreach iterm [$parent getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [[$iterm getInst] findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
            error "[[$iterm getInst] getName] under [$parent getName] is not a buffer"
        }
        set leaf [$out getNet]
        lappend siblings $leaf
        if {![dict exists $base_arrivals $leaf]} {
            dict set base_arrivals $leaf [leaf_arrivals $leaf]
        }
        if {$model eq "" || [llength [leaf_sinks $leaf]] < [llength [leaf_sinks $model]]} {
            set model $leaf
        }
    }
    set model_inst [[driver_of $model] getInst]
    set leaf_buffer [odb::dbInst_create $block [$model_inst getMaster] clkbuf_leaf_skid_clk]
    set leaf_net [odb::dbNet_create $block clknet_leaf_skid_clk]
    $leaf_net setSigType CLOCK
    if {[$model getNonDefaultRule] ne "NULL"} {
        $leaf_net setNonDefaultRule [$model getNonDefaultRule]
    }
    [$leaf_buffer findITerm A] connect $parent
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach flop $new_flops {
        [$flop findITerm CLK] connect $leaf_net
    }
    # the new buffer goes beside the sibling nearest the new flops, inside the region, so that the parent's wire
    # grows by little more than the new input
    set xs [lmap flop $new_flops {lindex [centre $flop] 0}]
    set ys [lmap flop $new_flops {lindex [centre $flop] 1}]
    set fx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set fy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set nearest ""
    foreach leaf $siblings {
        lassign [centre [[driver_of $leaf] getInst]] bx by
        set distance [expr {abs($fx - $bx) + abs($fy - $by)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $leaf $distance]
        }
    }
    lassign [centre [[driver_of [lindex $nearest 0]] getInst]] x y
    $leaf_buffer setLocation {*}[clamp_to_region $x $y]
    $group addInst $leaf_buffer
    $leaf_buffer setPlacementStatus PLACED
    lappend new_insts $leaf_buffer
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ne $leaf_buffer && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    lassign [centre $leaf_buffer] x y
    if {$x >= round($keep_west_of * $dbu)} {
        error "the new leaf buffer is at x = [format %.2f [microns $x]] um, in the region shared with lane 3's registers"
    }
    estimate_parasitics -placement
    set worst_clock 0.0
    foreach net $siblings {
        set change [worst_change [dict get $base_arrivals $net] $net]
        set worst_clock [expr {max($worst_clock, $change)}]
        record [format "clock: %s, under %s beside the new leaf, moves by %.2f ps at most, SS and FF" \
            [$net getName] [$parent getName] $change]
    }
    record [format "clock: the %d new flops take the new leaf buffer %s (%s) at (%.2f, %.2f) um under %s" \
        [llength $new_flops] [$leaf_buffer getName] [[$leaf_buffer getMaster] getName] [microns $x] [microns $y] \
        [$parent getName]]
    touch $parent
    touch $leaf_net
    set clock_nets [concat $siblings [list $leaf_net]]
}

# the moved pulse registers
# Their old leaves would reach 80 um and more south to them, so they leave those leaves. Each then takes the leaf
# near its new place whose arrival there is nearest its base arrival at SS and FF, counting the change to that
# leaf's other flops too; where the new flops have a leaf buffer of their own, both may take that instead, with the
# buffer's size chosen so that their arrivals come nearest their base arrivals. Their own arrivals are recorded,
# and only the other flops are held to the limit, since the pulse registers' paths are all repaired anew.
set old_leaves {}
foreach pulse $moved {
    set clock_pin [$pulse findITerm CLK]
    dict set old_leaves $pulse [$clock_pin getNet]
    $clock_pin disconnect
}
estimate_parasitics -placement
foreach pulse $moved {
    set name [$pulse getName]
    set old_leaf [dict get $old_leaves $pulse]
    set after [leaf_arrivals $old_leaf]
    set old_change 0.0
    dict for {key value} [dict get $pulse_leaf_base $name] {
        if {[lindex $key 0] in $moved} continue
        set old_change [expr {max($old_change, abs([dict get $after $key] - $value))}]
    }
    record [format "clock: %s leaves %s, whose other flops then move by %.2f ps" $name [$old_leaf getName] $old_change]
    set worst_clock [expr {max($worst_clock, $old_change)}]
    touch $old_leaf
    lappend clock_nets $old_leaf
}
proc pulse_offset {pulse} {
    set offset 0.0
    set ::pulse_shift {}
    foreach scene {slow fast} {
        set arrival [late_arrival [$pulse findITerm CLK] $scene]
        set shift [expr {$arrival - [dict get $::pulse_base [list [$pulse getName] $scene]]}]
        lappend ::pulse_shift [format "%+.2f ps at %s" $shift $scene]
        set offset [expr {max($offset, abs($shift))}]
    }
    return $offset
}

# each on the nearest-matching leaf within reach
set choice {}
set separate_score 0.0
foreach pulse $moved {
    set clock_pin [$pulse findITerm CLK]
    lassign [centre $pulse] px py
    set best ""
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]] || [$net getName] eq "clknet_leaf_skid_clk"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [centre [$driver getInst]] bx by
        if {abs($px - $bx) + abs($py - $by) > $pulse_leaf_reach * $dbu} continue
        set before [leaf_arrivals $net]
        $clock_pin connect $net
        estimate_parasitics -placement
        set change [worst_change $before $net]
        set own [pulse_offset $pulse]
        set shifts [join $::pulse_shift ", "]
        $clock_pin disconnect
        set score [expr {max($own, $change)}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $net $score $own $change $shifts]
        }
    }
    if {$best eq ""} {
        error "no clock leaf within $pulse_leaf_reach um of [$pulse getName]"
    }
    dict set choice $pulse $best
    set separate_score [expr {max($separate_score, [lindex $best 1])}]
}

# both on the new flops' leaf buffer, at each size
set shared ""
if {[info exists leaf_buffer]} {
    set first_master [$leaf_buffer getMaster]
    foreach pulse $moved {
        [$pulse findITerm CLK] connect $leaf_net
    }
    foreach master_name $leaf_buffer_masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no cell $master_name"
        }
        $leaf_buffer swapMaster $master
        estimate_parasitics -placement
        set own 0.0
        foreach pulse $moved {
            set own [expr {max($own, [pulse_offset $pulse])}]
        }
        set change 0.0
        foreach net $siblings {
            set change [expr {max($change, [worst_change [dict get $base_arrivals $net] $net])}]
        }
        set score [expr {max($own, $change)}]
        record [format "clock: with %s as the new leaf buffer, the pulse registers and the leaves beside it are within %.2f ps" \
            $master_name $score]
        if {$shared eq "" || $score < [lindex $shared 1]} {
            set shared [list $master $score $change]
        }
    }
    foreach pulse $moved {
        [$pulse findITerm CLK] disconnect
    }
    $leaf_buffer swapMaster $first_master
}
if {$shared ne "" && [lindex $shared 1] <= $separate_score} {
    $leaf_buffer swapMaster [lindex $shared 0]
    foreach pulse $moved {
        [$pulse findITerm CLK] connect $leaf_net
    }
    record [format "clock: both pulse registers take the new leaf buffer, now %s; arrivals within %.2f ps" \
        [[lindex $shared 0] getName] [lindex $shared 1]]
    set worst_clock [expr {max($worst_clock, [lindex $shared 2])}]
    set held {}
    foreach inst [$block getInsts] {
        if {$inst ne $leaf_buffer && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
} else {
    foreach pulse $moved {
        lassign [dict get $choice $pulse] net score own change shifts
        [$pulse findITerm CLK] connect $net
        record [format "clock: %s takes %s, where it arrives %s against its base arrival and the other flops move by %.2f ps" \
            [$pulse getName] [$net getName] $shifts $change]
        set worst_clock [expr {max($worst_clock, $change)}]
        touch $net
        lappend clock_nets $net
    }
}
estimate_parasitics -placement

if {$worst_clock > $clock_arrival_limit} {
    error [format "the ECO moves an existing flop's clock by %.2f ps, over %.1f ps" $worst_clock $clock_arrival_limit]
}

# the placed database, before any routing
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
check_supply_pins
write_db $placed_db
record "placed database: $placed_db"

# timing repair on the ECO's nets and on the flops whose leaves took new sinks
# Every other net and cell is held by dont-touch, so the repair neither buffers nor resizes them.
set open_insts [concat $new_insts $moved]
foreach net $clock_nets {
    foreach iterm [leaf_sinks $net] {
        lappend open_insts [$iterm getInst]
    }
}
set open_insts [lsort -unique $open_insts]
set open_nets {}
foreach inst $open_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set open_nets $net 1
        }
    }
}
foreach net $touched {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set open_nets $net 1
    }
}
set held_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $open_nets $net]} continue
    $net setDoNotTouch 1
    incr held_nets
}
set held_insts 0
foreach inst [$block getInsts] {
    if {$inst in $open_insts || [[$inst getMaster] isFiller] || ![[$inst getMaster] isCore]} continue
    $inst setDoNotTouch 1
    incr held_insts
}
record "repair: [dict size $open_nets] nets and [llength $open_insts] cells open to repair, $held_nets nets and $held_insts cells held"

global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion1.rpt
estimate_parasitics -global_routing
global_route -start_incremental
# The base's cells stay locked through the repair too, since the repair's own legalizing otherwise shifts them
# aside for the buffers that it inserts.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $base_insts [$inst getName]] && $inst ni $moved} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
record "limits broken on the global routes: $broken"
if {$broken > 0} {
    repair_design
}

# req_ready reaches the skid valid bit and the pulse registers through one gate. Their hold delay goes in front of
# their own D pins, since the hold repair otherwise puts it on req_ready's trunk, ahead of the select logic that
# feeds every bit of both registers.
unset_dont_use $hold_cells
foreach flop [list [find_inst u_req.skid_valid] {*}$moved] {
    set pin [sta::db_to_sta_pin [$flop findITerm D]]
    set delay [sta::sta_to_db_inst [insert_buffer -buffer_cell $skid_hold_cell -load_pins $pin \
        -buffer_name skid_hold -net_name skid_hold_net]]
    $group addInst $delay
}
set_dont_use $hold_cells
repair_timing -setup -setup_margin $skid_setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
set_dont_use $hold_cells
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/$stage.congestion.rpt
global_connect
check_supply_pins
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

estimate_parasitics -global_routing
source flow/common/reports.tcl
report_clock_skew > $build/reports/$stage.skew.rpt
report_clock_latency > $build/reports/$stage.latency.rpt

# what the ECO changed, by name against the base
set added 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} continue
    if {![dict exists $base_insts $name]} {
        incr added
        continue
    }
    lassign [dict get $base_insts $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        record "resized: $name from $master to [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        incr shifted
        record [format "moved: %s from (%.2f, %.2f) to (%.2f, %.2f) um" $name {*}[lmap v $location {microns $v}] \
            {*}[lmap v [$inst getLocation] {microns $v}]]
    }
}
record "ECO: $added cells added, [llength $removed] removed, $resized resized, $shifted moved; [llength $touched] nets lost their wires before repair"
close $record
save_stage
