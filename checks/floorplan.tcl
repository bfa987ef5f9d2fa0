source checks/items.tcl

# targets: lane 2:1 at 53% starting utilization, top about 1.5:1 taller north-south, channels of 12 um at most
set utilization_target 53.0
set utilization_band 1.0
set lane_aspect 2.0
set lane_aspect_band 0.02
set top_aspect 1.5
set top_aspect_band 0.10
set channel_limit 12.0
set request_reach 60.0
set chain_targets {wfe_lane 2 wfe_top 4}
set layer_targets {wfe_lane M6 wfe_top M7}

# flops that need not be on a chain, as glob patterns of instance names, by level
set unscanned_flops {wfe_lane {} wfe_top {}}

set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
if {![dict exists $layer_targets $level]} {
    puts "FAIL level $level is neither wfe_lane nor wfe_top"
    exit 1
}
set short [dict get {wfe_lane lane wfe_top top} $level]
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "base"}]

# design and settings
if {[catch {
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $::env(TECH_LEF)
        foreach lef $::env(CHECK_LEFS) {
            read_lef $lef
        }
        read_def $input
    }
} message]} {
    puts "FAIL ${short}_input cannot read $input: $message"
    exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {[$block getName] ne $level} {
    puts "FAIL ${short}_input $input holds [$block getName], not $level"
    exit 1
}
source flow/$short/settings.tcl

proc setting {name} {
    if {![info exists ::$name]} {
        error "the flow settings have no $name"
    }
    return [set ::$name]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc check_item {key body} {
    if {[catch {uplevel 1 $body} message]} {
        report_error $key $message
    }
}

proc box_list {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box amount} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]
}

proc by_name {insts} {
    set pairs [lmap inst $insts {list [$inst getName] $inst}]
    lmap pair [lsort -dictionary -index 0 $pairs] {lindex $pair 1}
}

proc master_name {inst} {
    [$inst getMaster] getName
}

set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [microns [expr {$die_x1 - $die_x0}]]
set die_height [microns [expr {$die_y1 - $die_y0}]]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# the edge of the die that a pin lies on, or "none"
proc pin_edge {bterm} {
    lassign $::die x0 y0 x1 y1
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        return none
    }
    lassign [box_list [[lindex $bpins 0] getBBox]] px0 py0 px1 py1
    set distances [list \
        west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set best none
    set nearest [expr {$::dbu}]
    foreach {edge distance} $distances {
        if {$distance <= $nearest} {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}

proc pin_center {bterm} {
    lassign [box_list [[lindex [$bterm getBPins] 0] getBBox]] px0 py0 px1 py1
    list [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}]
}

# utilization at the floorplan: cells and macros of the floorplan's DEF over its rows
proc floorplan_utilization {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
        error "$path has no units"
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    set scale [expr {double($::dbu) / $units}]
    foreach {-> site x y count_x count_y step_x} [regexp -all -inline \
            {\nROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+} $text] {
        set site_object NULL
        foreach lib [[ord::get_db] getLibs] {
            set site_object [$lib findSite $site]
            if {$site_object ne "NULL"} break
        }
        if {$site_object eq "NULL"} {
            error "no site $site for the rows of $path"
        }
        set step [expr {$step_x > 0 ? $step_x * $scale : [$site_object getWidth]}]
        set x0 [expr {min($x0, $x * $scale)}]
        set y0 [expr {min($y0, $y * $scale)}]
        set x1 [expr {max($x1, $x * $scale + $count_x * $step)}]
        set y1 [expr {max($y1, $y * $scale + $count_y * [$site_object getHeight])}]
    }
    if {$x0 == inf} {
        error "$path has no rows"
    }
    if {![regexp {\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS} $text -> components]} {
        error "$path has no components"
    }
    set cell_area 0.0
    set macro_area 0.0
    foreach {-> name master} [regexp -all -inline {\n\s*- (\S+) (\S+)} $components] {
        set object [[ord::get_db] findMaster $master]
        if {$object eq "NULL"} {
            error "no view of $master in $path"
        }
        set area [expr {[microns [$object getWidth]] * [microns [$object getHeight]]}]
        if {[$object isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
    list [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area
}

# outline
if {$level eq "wfe_lane"} {
    check_item lane_utilization {
        if {[info exists ::env(CHECK_FLOORPLAN)]} {
            set floorplan $::env(CHECK_FLOORPLAN)
        } else {
            set floorplan [file join [file dirname $input] 2_1_floorplan.def]
        }
        if {![file readable $floorplan]} {
            error "no floorplan DEF $floorplan"
        }
        lassign [floorplan_utilization $floorplan] utilization cell_area macro_area core_area
        report_item lane_utilization [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
            [format "%.1f%% at the floorplan (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f +- %.0f%%)" \
                $utilization $cell_area $macro_area $core_area $utilization_target $utilization_band]
    }

    check_item lane_aspect {
        set ratio [expr {$die_width / $die_height}]
        set setting_ratio [setting aspect]
        set pass [expr {abs($ratio - $lane_aspect) <= $lane_aspect_band * $lane_aspect
            && abs($setting_ratio - $lane_aspect) <= $lane_aspect_band * $lane_aspect}]
        report_item lane_aspect $pass [format "die %.2f x %.2f um, %.3f:1 wider east-west (setting aspect %s; target %.1f:1)" \
            $die_width $die_height $ratio $setting_ratio $lane_aspect]
    }
} else {
    check_item top_aspect {
        set ratio [expr {$die_height / $die_width}]
        set pass [expr {abs($ratio - $top_aspect) <= $top_aspect_band * $top_aspect}]
        report_item top_aspect $pass [format "die %.2f x %.2f um, %.3f:1 taller north-south (target about %.1f:1, %.2f to %.2f)" \
            $die_width $die_height $ratio $top_aspect [expr {$top_aspect * (1 - $top_aspect_band)}] \
            [expr {$top_aspect * (1 + $top_aspect_band)}]]
    }
}

# keep-outs: macro halos at both levels, the channels between lanes at the top
check_item ${short}_halos {
    set halo [expr {round([setting macro_halo] * $dbu)}]
    set inside {}
    set checked 0
    foreach macro $macros {
        if {[master_name $macro] eq "wfe_lane"} continue
        incr checked
        set keep_out [grow [box_list [$macro getBBox]] $halo]
        foreach cell $cells {
            if {[overlaps [box_list [$cell getBBox]] $keep_out]} {
                lappend inside "[$cell getName] by [$macro getName]"
            }
        }
    }
    report_item ${short}_halos [expr {$checked > 0 && [llength $inside] == 0}] \
        [format "%d macros, halo %.2f um, %d cells inside%s" $checked [microns $halo] [llength $inside] \
            [expr {[llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : ""}]]
}

if {$level eq "wfe_top"} {
    set lanes [by_name [lmap macro $macros {expr {[master_name $macro] eq "wfe_lane" ? $macro : [continue]}}]]

    check_item top_lane_column {
        set names [lmap lane $lanes {$lane getName}]
        set column_x [lsort -unique [lmap lane $lanes {[$lane getBBox] xMin}]]
        set tops [lmap lane $lanes {[$lane getBBox] yMax}]
        set east_gap [microns [expr {$die_x1 - [[[lindex $lanes 0] getBBox] xMax]}]]
        set pass [expr {$names eq {u_lane0 u_lane1 u_lane2 u_lane3} && [llength $column_x] == 1
            && $tops eq [lsort -integer -decreasing $tops]}]
        report_item top_lane_column $pass [format "%s in %d column(s), north to south %s, %.2f um from the east edge" \
            [join $names {, }] [llength $column_x] [expr {$tops eq [lsort -integer -decreasing $tops] ? "in order" : "out of order"}] \
            $east_gap]
    }

    check_item top_channels {
        set setting_width [setting lane_channel]
        set widths {}
        set inside {}
        foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
            set upper_box [box_list [$upper getBBox]]
            set lower_box [box_list [$lower getBBox]]
            set channel [list [expr {max([lindex $upper_box 0], [lindex $lower_box 0])}] [lindex $lower_box 3] \
                [expr {min([lindex $upper_box 2], [lindex $lower_box 2])}] [lindex $upper_box 1]]
            lappend widths [microns [expr {[lindex $channel 3] - [lindex $channel 1]}]]
            foreach cell $cells {
                if {[overlaps [box_list [$cell getBBox]] $channel]} {
                    lappend inside [$cell getName]
                }
            }
        }
        set widest [tcl::mathfunc::max {*}$widths]
        set pass [expr {[llength $lanes] == 4 && $widest <= $channel_limit && $setting_width <= $channel_limit
            && [llength $inside] == 0}]
        report_item top_channels $pass [format "%d channels %s um wide (setting lane_channel %s, limit %.0f um), %d cells inside%s" \
            [llength $widths] [join [lmap width $widths {format %.2f $width}] {, }] $setting_width $channel_limit \
            [llength $inside] [expr {[llength $inside] ? ": [join [lrange $inside 0 4] {, }]" : ""}]]
    }
}

# pin sides: each port's group and the edge that the group stands on
proc port_group {name} {
    if {$::level eq "wfe_lane"} {
        if {[string match il_* $name]} {
            return {list east}
        }
        foreach pattern {clk rst_n fill_* evt_* slot_free* cfg_* cnt_* scan_*} {
            if {[string match $pattern $name]} {
                return {west_side west}
            }
        }
        return {}
    }
    foreach pattern {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr} {
        if {[string match $pattern $name]} {
            return {apb north}
        }
    }
    if {[string match rsp_* $name]} {
        return {response west}
    }
    if {[string match req_* $name]} {
        return [list request [expr {$::revision eq "eco" ? "south" : "west"}]]
    }
    if {[regexp {^il[0-3]_} $name]} {
        return {list east}
    }
    foreach pattern {clk rst_n scan_*} {
        if {[string match $pattern $name]} {
            return {clock_and_scan north}
        }
    }
    return {}
}

# where along its edge a top pin must lie
proc place_fault {name group} {
    lassign [pin_center [$::block findBTerm $name]] x y
    lassign $::die x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    set width [expr {$x1 - $x0}]
    if {$::level eq "wfe_lane"} {
        return ""
    }
    switch $group {
        response {
            if {$y < $y0 + $height / 3 || $y > $y0 + 2 * $height / 3} {
                return "off the middle third"
            }
        }
        request {
            if {$::revision eq "eco" && $x > $x0 + $width / 3} {
                return "off the west third"
            }
            if {$::revision ne "eco" && $y > $y0 + $::request_reach * $::dbu} {
                return [format "%.1f um from the south end" [microns [expr {$y - $y0}]]]
            }
        }
        apb {
            if {$x > $x0 + $width / 3} {
                return "off the west third"
            }
        }
        list {
            regexp {^il([0-3])_} $name -> index
            set lane [$::block findInst u_lane$index]
            if {$lane eq "NULL"} {
                return "with no u_lane$index"
            }
            if {$y < [[$lane getBBox] yMin] || $y > [[$lane getBBox] yMax]} {
                return "not opposite u_lane$index"
            }
        }
    }
    return ""
}

check_item ${short}_pins {
    set counts {}
    set faults {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set rule [port_group $name]
        if {$rule eq ""} {
            lappend faults "$name in no port group"
            continue
        }
        lassign $rule group wanted
        set edge [pin_edge $bterm]
        dict incr counts $edge
        if {$edge ne $wanted} {
            lappend faults "$name on $edge, not $wanted"
            continue
        }
        set fault [place_fault $name $group]
        if {$fault ne ""} {
            lappend faults "$name $fault"
        }
    }
    set summary [join [lmap {edge count} $counts {format "%s %d" $edge $count}] {, }]
    report_item ${short}_pins [expr {[llength $faults] == 0}] \
        [format "%s%s; %d misplaced%s" $summary [expr {$level eq "wfe_top" ? " ($revision revision)" : ""}] \
            [llength $faults] [expr {[llength $faults] ? ": [join [lrange $faults 0 5] {, }]" : ""}]]
}

# macro orientation: what the view allows and the settings say, with the pins toward the logic they serve
proc allowed_orientations {master} {
    set allowed {R0}
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90 R270 MXR90 MYR90
    }
    return $allowed
}

# the face of a macro that holds its signal pins, and whether the cells on the nets that it alone of the macros serves
# lie on that side of its middle, with the face clear of the core's edge
proc pin_face {macro} {
    set sum_x 0.0
    set sum_y 0.0
    set pins 0
    set logic_x 0.0
    set logic_y 0.0
    set loads 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lassign [box_list [$iterm getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
        incr pins
        set others [lmap other [$net getITerms] {$other getInst}]
        if {[llength [lmap inst $others {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]] > 1} continue
        foreach inst $others {
            if {$inst eq $macro} continue
            lassign [box_list [$inst getBBox]] cx0 cy0 cx1 cy1
            set logic_x [expr {$logic_x + ($cx0 + $cx1) / 2.0}]
            set logic_y [expr {$logic_y + ($cy0 + $cy1) / 2.0}]
            incr loads
        }
    }
    if {$pins == 0 || $loads == 0} {
        error "[$macro getName] has no signal net of its own"
    }
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    set pin_x [expr {$sum_x / $pins}]
    set pin_y [expr {$sum_y / $pins}]
    set logic_x [expr {$logic_x / $loads}]
    set logic_y [expr {$logic_y / $loads}]
    set middle_x [expr {($x0 + $x1) / 2.0}]
    set middle_y [expr {($y0 + $y1) / 2.0}]
    set face west
    set nearest [expr {$pin_x - $x0}]
    foreach {edge distance} [list east [expr {$x1 - $pin_x}] south [expr {$pin_y - $y0}] north [expr {$y1 - $pin_y}]] {
        if {$distance < $nearest} {
            set face $edge
            set nearest $distance
        }
    }
    lassign [box_list [$::block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set clearance [expr {[setting macro_halo] * $::dbu}]
    set toward [dict get [list \
        west [expr {$logic_x < $middle_x && $x0 - $core_x0 > $clearance}] \
        east [expr {$logic_x > $middle_x && $core_x1 - $x1 > $clearance}] \
        south [expr {$logic_y < $middle_y && $y0 - $core_y0 > $clearance}] \
        north [expr {$logic_y > $middle_y && $core_y1 - $y1 > $clearance}]] $face]
    list $face $toward
}

# two pin faces look into one channel when they face each other across at most the setting bank_channel
proc shared_channel {macro face others} {
    lassign [box_list [$macro getBBox]] x0 y0 x1 y1
    foreach other $others {
        if {$other eq $macro} continue
        lassign [box_list [$other getBBox]] ox0 oy0 ox1 oy1
        if {$oy0 >= $y1 || $oy1 <= $y0} continue
        lassign [pin_face $other] other_face
        set limit [expr {[setting bank_channel] * $::dbu + 1}]
        if {$face eq "east" && $other_face eq "west" && $ox0 >= $x1 && $ox0 - $x1 <= $limit} {
            return 1
        }
        if {$face eq "west" && $other_face eq "east" && $x0 >= $ox1 && $x0 - $ox1 <= $limit} {
            return 1
        }
    }
    return 0
}

check_item ${short}_macro_orientation {
    set faults {}
    set notes {}
    set banks [by_name [lmap macro $macros {expr {[[$macro getMaster] getName] eq "fakeram_256x64" ? $macro : [continue]}}]]
    if {$level eq "wfe_lane" && [llength $banks] != [llength [setting bank_orientations]]} {
        lappend faults "[llength $banks] node buffer banks, setting bank_orientations {[setting bank_orientations]}"
    }
    foreach macro [by_name $macros] {
        set master [$macro getMaster]
        set orientation [$macro getOrient]
        if {$orientation ni [allowed_orientations $master]} {
            lappend faults "[$macro getName] $orientation, which its view does not allow"
        }
        set index [lsearch -exact $banks $macro]
        if {$level eq "wfe_lane" && $index >= 0} {
            set wanted [lindex [setting bank_orientations] $index]
            if {$orientation ne $wanted} {
                lappend faults "[$macro getName] $orientation, setting bank_orientations $wanted"
            }
        }
        if {[$master getName] in {fakeram_256x128 fakeram_256x64}} {
            lassign [pin_face $macro] face toward
            if {!$toward && $index >= 0 && [shared_channel $macro $face $banks]} {
                lappend notes "[$macro getName] $orientation pins $face into the banks' channel"
                continue
            }
            lappend notes "[$macro getName] $orientation pins $face"
            if {!$toward} {
                lappend faults "[$macro getName] pins face $face, away from their logic"
            }
        } else {
            lappend notes "[$macro getName] $orientation"
        }
    }
    report_item ${short}_macro_orientation [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
        [format "%s; %d faults%s" [join $notes {, }] [llength $faults] \
            [expr {[llength $faults] ? ": [join $faults {, }]" : ""}]]
}

# scan chains
proc is_flop {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* $name] && ![regexp {^D[HL]L} $name]}
}

proc is_scan_flop {inst} {
    string match SDF* [master_name $inst]
}

proc is_latch {inst} {
    regexp {^D[HL]L} [master_name $inst]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [master_name $inst]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# chain elements fed by a net, through buffers and inverters: {kind object}
proc chain_successors {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_latch $inst] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list block $iterm]
            } elseif {[is_buffer $inst]} {
                lappend nets {*}[output_nets $inst]
            }
        }
    }
    return $found
}

# clock port behind a register, through buffers, inverters and clock gates
proc clock_domain {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return none
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set source [$driver getInst]
        if {[string match ICG* [master_name $source]]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[is_buffer $source]} {
            set net [[$source findITerm A] getNet]
        } else {
            return "[master_name $source] output"
        }
        if {$net eq "NULL"} {
            return none
        }
    }
    return none
}

# the port or register behind a data pin, through buffers and inverters
proc data_source {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return {}
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set source [$driver getInst]
        if {![is_buffer $source]} {
            return [list inst $source]
        }
        set net [[$source findITerm A] getNet]
        if {$net eq "NULL"} {
            return {}
        }
    }
    return {}
}

proc first_synchronizer_stage {flop} {
    if {[string match *sync*stage1* [$flop getName]]} {
        return 1
    }
    lassign [data_source $flop D] kind object
    if {$kind eq "port"} {
        return [expr {$object in [setting asynchronous_ports]}]
    }
    if {$kind eq "inst" && [is_flop $object]} {
        return [expr {[clock_domain $object] ne [clock_domain $flop]}]
    }
    return 0
}

# each chain from its scan_in to its scan_out: {ok message domains flops last}
proc trace_chain {index limit} {
    set scan_in [$::block findBTerm "scan_in\[$index\]"]
    set scan_out_name "scan_out\[$index\]"
    if {$scan_in eq "NULL" || [$::block findBTerm $scan_out_name] eq "NULL"} {
        return [list 0 "no scan_in\[$index\] or $scan_out_name" {} {} NULL]
    }
    set net [$scan_in getNet]
    set flops {}
    set domains {}
    set last NULL
    while {[llength $flops] <= $limit} {
        set successors [chain_successors $net]
        if {[llength $successors] != 1} {
            set after [expr {$last eq "NULL" ? "scan_in\[$index\]" : [$last getName]}]
            set what [expr {[llength $successors] == 0 ? "ends" : "forks into [llength $successors]"}]
            return [list 0 "chain $index $what after $after" $domains $flops $last]
        }
        lassign [lindex $successors 0] kind object
        switch $kind {
            port {
                if {$object ne $scan_out_name} {
                    return [list 0 "chain $index reaches $object" $domains $flops $last]
                }
                return [list 1 "" $domains $flops $last]
            }
            block {
                return [list 0 "chain $index enters [[$object getInst] getName]" $domains $flops $last]
            }
            latch {
                set net [lindex [output_nets $object] 0]
            }
            flop {
                lappend flops $object
                dict set domains [clock_domain $object] 1
                set last $object
                set net [lindex [output_nets $object] 0]
            }
        }
        if {$net eq ""} {
            return [list 0 "chain $index stops at [$object getName], which drives nothing" $domains $flops $last]
        }
    }
    return [list 0 "chain $index is longer than every flop together, so it loops" $domains $flops $last]
}

check_item ${short}_scan {
    set all_flops [lmap inst $cells {expr {[is_flop $inst] ? $inst : [continue]}}]
    set chain_count [dict get $chain_targets $level]
    set settings_chains [setting chains]
    set settings_count 0
    set settings_domains {}
    foreach {domain count} $settings_chains {
        incr settings_count $count
        lappend settings_domains {*}[lrepeat $count $domain]
    }
    set ports 0
    while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
        incr ports
    }

    set chains {}
    set on_chain {}
    set domain_faults {}
    set end_faults {}
    set trace_faults {}
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index} {
        lassign [trace_chain $index [llength $all_flops]] ok message domains flops last
        if {!$ok} {
            lappend trace_faults $message
        }
        foreach flop $flops {
            dict incr on_chain $flop
        }
        set wanted [lindex $settings_domains $index]
        set found [dict keys $domains]
        lappend lengths "[join $found /] [llength $flops]"
        if {[llength $found] != 1 || [lindex $found 0] ne $wanted} {
            lappend domain_faults "chain $index in [join $found {, }], not $wanted alone"
        }
        if {$last ne "NULL" && [first_synchronizer_stage $last]} {
            lappend end_faults "chain $index ends on [$last getName], a synchronizer's first stage"
        }
    }

    # the lanes' chains pass straight through the top
    set lane_faults {}
    if {$level eq "wfe_top"} {
        foreach lane [lmap macro $macros {expr {[master_name $macro] eq "wfe_lane" ? $macro : [continue]}}] {
            regexp {([0-9]+)$} [$lane getName] -> lane_index
            foreach chain {0 1} {
                set port [expr {$chain_count + 2 * $lane_index + $chain}]
                set scan_in [$block findBTerm "scan_in\[$port\]"]
                set entry {}
                if {$scan_in ne "NULL"} {
                    set entry [chain_successors [$scan_in getNet]]
                }
                set lane_pin [$lane findITerm "scan_in\[$chain\]"]
                if {[llength $entry] != 1 || [lindex $entry 0 0] ne "block" || [lindex $entry 0 1] ne $lane_pin} {
                    lappend lane_faults "scan_in\[$port\] does not reach [$lane getName] scan_in\[$chain\] alone"
                }
                set lane_out [$lane findITerm "scan_out\[$chain\]"]
                set lane_exit {}
                if {[$lane_out getNet] ne "NULL"} {
                    set lane_exit [chain_successors [$lane_out getNet]]
                }
                if {$lane_exit ne [list [list port "scan_out\[$port\]"]]} {
                    lappend lane_faults "[$lane getName] scan_out\[$chain\] does not reach scan_out\[$port\] alone"
                }
            }
        }
    }

    # every flop is a scan flop on one chain, with its enable on scan_en
    set exempt [dict get $unscanned_flops $level]
    set plain {}
    set missing {}
    set twice {}
    set enable_faults {}
    foreach flop $all_flops {
        set name [$flop getName]
        set listed 0
        foreach pattern $exempt {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        if {$listed} continue
        if {![is_scan_flop $flop]} {
            lappend plain $name
            continue
        }
        if {![dict exists $on_chain $flop]} {
            lappend missing $name
        } elseif {[dict get $on_chain $flop] > 1} {
            lappend twice $name
        }
        set enable [data_source $flop SE]
        if {$enable ne {port scan_en}} {
            lappend enable_faults $name
        }
    }

    set expected_ports [expr {$level eq "wfe_lane" ? $chain_count : $chain_count + 8}]
    report_item ${short}_scan_chains \
        [expr {[llength $trace_faults] == 0 && $settings_count == $chain_count && $ports == $expected_ports
            && [llength $lane_faults] == 0}] \
        [format "%d own chains (%s; setting chains {%s}; target %d), %d scan ports%s%s" $chain_count [join $lengths {, }] \
            $settings_chains $chain_count $ports \
            [expr {[llength $trace_faults] ? "; [join $trace_faults {, }]" : ""}] \
            [expr {$level eq "wfe_top" ? "; lane chains: [expr {[llength $lane_faults] ? [join $lane_faults {, }] : {all 8 pass through}}]" : ""}]]
    report_item ${short}_scan_domains [expr {[llength $domain_faults] == 0}] \
        [expr {[llength $domain_faults] ? [join $domain_faults {, }] : "every chain in one clock domain, as set"}]
    set first_stages [llength [lmap flop $all_flops {expr {[first_synchronizer_stage $flop] ? $flop : [continue]}}]]
    report_item ${short}_scan_ends [expr {[llength $end_faults] == 0}] \
        [format "%d synchronizer first stages; %s" $first_stages \
            [expr {[llength $end_faults] ? [join $end_faults {, }] : "no chain ends on one"}]]
    report_item ${short}_scan_flops \
        [expr {[llength $plain] + [llength $missing] + [llength $twice] + [llength $enable_faults] == 0}] \
        [format "%d flops, %d listed as unscanned; %d not scan flops, %d on no chain, %d on two, %d without scan_en%s" \
            [llength $all_flops] [llength $exempt] [llength $plain] [llength $missing] [llength $twice] \
            [llength $enable_faults] \
            [expr {[llength $plain] + [llength $missing] ? ": [join [lrange [concat $plain $missing] 0 4] {, }]" : ""}]]
}

# routing layers: the settings, the database's own, and the pins and supply shapes
proc layer_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    $layer getRoutingLevel
}

proc layer_name {level} {
    foreach layer [$::tech getLayers] {
        if {[$layer getRoutingLevel] == $level && [$layer getType] eq "ROUTING"} {
            return [$layer getName]
        }
    }
    return "level $level"
}

proc note_shape {layer what} {
    if {$layer eq "NULL"} return
    set level [$layer getRoutingLevel]
    if {$level > $::highest} {
        set ::highest $level
        set ::highest_what $what
    }
}

check_item ${short}_routing_layers {
    set target [dict get $layer_targets $level]
    set target_level [layer_level $target]
    set setting_layer [setting top_layer]
    set signal_level [$block getMaxRoutingLayer]
    set clock_level [$block getMaxLayerForClock]
    if {[file extension $input] ne ".odb"} {
        error "a DEF holds no routing-layer settings: give the database"
    }
    set highest 0
    set highest_what ""
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                note_shape [$box getTechLayer] "pin [$bterm getName]"
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                note_shape [$shape getTechLayer] "supply [$net getName]"
            }
        }
    }
    set pass [expr {$setting_layer eq $target && $signal_level == $target_level && $clock_level > 0
        && $clock_level <= $target_level && $highest <= $target_level}]
    report_item ${short}_routing_layers $pass \
        [format "setting top_layer %s, database signal %s and clock %s, pins and supply up to %s (%s); target %s" \
            $setting_layer [expr {$signal_level > 0 ? [layer_name $signal_level] : "unset"}] \
            [expr {$clock_level > 0 ? [layer_name $clock_level] : "unset"}] [layer_name $highest] $highest_what $target]
}

finish_items "floorplan check of $level"
