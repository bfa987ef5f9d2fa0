# the kit's functional models name the RVT flavour only; every flavour gets its own copy, and each primitive is kept once
lassign $argv model_folder output
set flavours {R L SL}

set primitives {}
set modules {}
set files [lsort [glob -directory $model_folder asap7sc7p5t_*.v]]
lappend files [file join $model_folder empty.v]
foreach path $files {
    set file [open $path]
    set text [read $file]
    close $file
    set kind ""
    foreach line [split $text \n] {
        if {$kind eq "" && [regexp {^\s*(primitive|module)\s+(\w+)} $line -> kind name]} {
            set block {}
        }
        if {$kind eq ""} continue
        lappend block $line
        if {[regexp "^\\s*end$kind\\M" $line]} {
            set table [expr {$kind eq "module" ? "modules" : "primitives"}]
            if {![dict exists [set $table] $name] && ($kind eq "primitive" || [string match *_ASAP7_75t_R $name])} {
                dict set $table $name [join $block \n]
            }
            set kind ""
        }
    }
}
if {[dict size $modules] == 0} {
    puts stderr "no cell models in $model_folder"
    exit 1
}

set file [open $output w]
puts $file "// written by checks/scan_shift/cells.tcl from the kit's models in $model_folder"
puts $file "`timescale 1ns/1ps"
dict for {name block} $primitives {
    puts $file $block
}
foreach flavour $flavours {
    dict for {name block} $modules {
        regsub {_ASAP7_75t_R\M} $block "_ASAP7_75t_$flavour" block
        puts $file "`celldefine\n$block\n`endcelldefine"
    }
}
close $file
puts "[dict size $modules] cells in [llength $flavours] flavours, [dict size $primitives] primitives"
