# a stand-in for the ECO's placed top, made from a copy of the routed base: two skid register flops added on the
# leaf clock net of their output register partners, placed on the partners, with their data inputs left open
read_db $::env(STAND_IN_INPUT)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# database names escape the brackets of a register's bit
proc base_flop {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$prefix* matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc add_flop {name partner_prefix} {
    set partner [base_flop $partner_prefix]
    set clock [[$partner findITerm CLK] getNet]
    set flop [odb::dbInst_create $::block $::master $name]
    $flop setLocation {*}[$partner getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $clock
    puts "stand-in: $name added on [$clock getName] beside [$partner getName]"
}
add_flop u_req.skid_valid {u_req.req_valid$}
add_flop {u_req.skid_data\[0\]} {u_req.req_data[32]$}

write_db $::env(STAND_IN_OUTPUT)
