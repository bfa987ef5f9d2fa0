# a copy of the routed base with one flop more and one fewer, for the revision clocks check: a flop added on the
# leaf clock net of the output register's valid bit, placed on it with its data input open, and the fetch pulse
# register removed
read_db $::env(STAND_IN_INPUT)
set block [ord::get_db_block]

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

set partner [base_flop {u_req.req_valid$}]
set clock [[$partner findITerm CLK] getNet]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] u_req.one_side_flop]
$flop setLocation {*}[$partner getLocation]
$flop setPlacementStatus PLACED
[$flop findITerm CLK] connect $clock
puts "one side: u_req.one_side_flop added on [$clock getName] beside [$partner getName]"

set removed [base_flop {u_req.fetch_pulse$}]
set name [$removed getName]
odb::dbInst_destroy $removed
puts "one side: $name removed"

write_db $::env(STAND_IN_OUTPUT)
