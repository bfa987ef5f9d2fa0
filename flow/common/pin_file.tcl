# Places every pin that a pin file names, on its layer and box in microns, in place of any pin that it has.
# A pin file holds a line a pin (name, layer, four coordinates, PLACED or FIXED) and comment lines that start with '#'.
# Every signal port must be named, and every name must be a port.
proc place_pins_from_file {path} {
    set file [open $path]
    set placed 0
    set named {}
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] name layer_name x1 y1 x2 y2 status
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin file $path names $name, which is no port"
        }
        set layer [$::tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin file $path gives $name the layer $layer_name, which the technology lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $::dbu)}}]
        if {$status ni {PLACED FIXED}} {
            error "pin file $path gives $name the status '$status'"
        }
        # the database's FIRM is written to DEF as FIXED
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        dict set named $name 1
        incr placed
    }
    close $file
    foreach bterm [$::block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $named [$bterm getName]]} {
            error "pin file $path does not name the port [$bterm getName]"
        }
    }
    puts "pins from $path: $placed"
}
