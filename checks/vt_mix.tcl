source checks/items.tcl

# SLVT may take at most 35% of the cells at each level and in the whole tile
set slvt_limit 35.0

set level $::env(CHECK_LEVEL)
set input $::env(CHECK_INPUT)
set counts_file $::env(CHECK_COUNTS)
set short [expr {$level eq "wfe_lane" ? "lane" : "top"}]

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
    puts "FAIL ${short}_slvt cannot read $input: $message"
    exit 1
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    puts "FAIL ${short}_slvt $input holds [$block getName], not $level"
    exit 1
}

# logic cells only: taps, fillers and decaps carry no logic, macros and lanes are counted apart
set cells 0
set slvt 0
set flavours {}
set lanes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "wfe_lane"} {
        incr lanes
        continue
    }
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
        puts "FAIL ${short}_slvt cannot tell the flavour of $name"
        exit 1
    }
    incr cells
    dict incr flavours $flavour
    if {$flavour eq "SL"} {
        incr slvt
    }
}

proc share {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 100.0}
}

set mix [join [lmap {flavour count} [lsort -stride 2 $flavours] {format "%s %d" $flavour $count}] {, }]
set percent [share $slvt $cells]
report_item ${short}_slvt [expr {$cells > 0 && $percent <= $slvt_limit}] \
    [format "%.1f%% SLVT, %d of %d cells (%s; limit %.0f%%)" $percent $slvt $cells $mix $slvt_limit]

# the lane's counts serve the tile figure at the top
if {$level eq "wfe_lane"} {
    set file [open $counts_file w]
    puts $file [list $input $cells $slvt]
    close $file
} else {
    if {![file readable $counts_file]} {
        report_error tile_slvt "no lane counts in $counts_file: run the check on the lane first"
    } else {
        set file [open $counts_file]
        lassign [read $file] lane_input lane_cells lane_slvt
        close $file
        set tile_cells [expr {$cells + $lanes * $lane_cells}]
        set tile_slvt [expr {$slvt + $lanes * $lane_slvt}]
        set tile_percent [share $tile_slvt $tile_cells]
        report_item tile_slvt [expr {$lanes == 4 && $tile_percent <= $slvt_limit}] \
            [format "%.1f%% SLVT, %d of %d cells (top %d, %d lanes of %d from %s; limit %.0f%%)" \
                $tile_percent $tile_slvt $tile_cells $cells $lanes $lane_cells $lane_input $slvt_limit]
    }
}

finish_items "Vt mix of $level"
