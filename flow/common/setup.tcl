set level $::env(LEVEL)
set stage $::env(STAGE)
set stage_input $::env(STAGE_INPUT)
set build [file dirname $stage_input]
set_thread_count $::env(THREADS)

# design and libraries; the stages from the clock tree on time the fast corner too
if {[info exists ::env(PNR_FAST_LIBS)]} {
    define_corners slow fast
    foreach lib $::env(PNR_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(PNR_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(PNR_LIBS) {
        read_liberty $lib
    }
}
if {[file extension $stage_input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(PNR_LEFS) {
        read_lef $lef
    }
    read_verilog $stage_input
    link_design $level
} else {
    read_db $stage_input
}
# behind the tree, port budgets count from its mean arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(PNR_DONT_USE)

source $::env(LEVEL_DIR)/settings.tcl
# a speed grade's settings, over the level's
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

# options that only the router in use takes
set hold_repair_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
    source $::env(LAYOUT_OPTIONS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc save_stage {} {
    file mkdir $::build/reports
    write_db $::build/$::stage.odb
    write_def $::build/$::stage.def
}

proc instances_of {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# every supply pin on its net
proc check_supply_pins {} {
    set open 0
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins are not connected"
    }
}

# each grid joined up, with every placed cell and macro on it; cells reach the rails only once legally placed
proc check_grid {} {
    foreach net {VDD VSS} {
        if {![check_power_grid -net $net]} {
            error "the $net grid is not connected"
        }
    }
}

# no endpoint may stay unconstrained once the chains are stitched
proc check_constrained {} {
    if {![check_setup -verbose -unconstrained_endpoints]} {
        error "unconstrained endpoints"
    }
}
