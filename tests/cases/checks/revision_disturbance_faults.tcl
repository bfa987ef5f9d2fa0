# a copy of a base with one cell too many moved: as many data-path cells as 3% of the instances allows, each one
# site east, and one clock buffer one site east; fillers do not count
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set count 0
set data {}
set clock_buffer ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} continue
    incr count
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![on_clock_net $inst]} {
        lappend data $inst
    } elseif {$clock_buffer eq "" && [string match BUFx* [$master getName]]} {
        set clock_buffer $inst
    }
}
set allowed [expr {int(floor($count * 0.03))}]
if {[llength $data] < $allowed || $clock_buffer eq ""} {
    error "too few cells to move: [llength $data] data-path cells, clock buffer '$clock_buffer'"
}

set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [concat [lrange $data 0 [expr {$allowed - 1}]] [list $clock_buffer]] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
}
puts "fault: $allowed data-path cells of $count instances (3% is [format %.1f [expr {$count * 0.03}]]) moved one site east"
puts "fault: clock buffer [$clock_buffer getName] moved one site east, [expr {$allowed + 1}] moved in all"

write_db $::env(BAD_OUTPUT)
