# a copy of a revision with one clock buffer two sizes down: the leaf buffer that drives the most clock pins
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set chosen ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr sinks
        }
    }
    if {$driver ne "" && [string match BUFx* [[$driver getMaster] getName]] && $sinks > $most} {
        set chosen $driver
        set most $sinks
    }
}
if {$chosen eq ""} {
    error "no clock buffer found"
}

set old [[$chosen getMaster] getName]
regexp {^BUFx[0-9a-z]+_(.*)$} $old -> flavour
if {![$chosen swapMaster [[ord::get_db] findMaster BUFx2_$flavour]]} {
    error "[$chosen getName] cannot take BUFx2_$flavour"
}
puts "fault: [$chosen getName] ($most clock pins) resized from $old to BUFx2_$flavour"

write_db $::env(BAD_OUTPUT)
