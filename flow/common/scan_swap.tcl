source flow/common/setup.tcl

# every DFFHQNx<n> becomes SDFHx<n> of the same flavour; SE and SI are left open until the chains are stitched
set database [ord::get_db]
set swapped 0
foreach inst [instances_of DFFHQNx*] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$old_master getName] -> drive flavour]} continue
    set scan_master [$database findMaster SDFHx${drive}_$flavour]
    if {$scan_master eq "NULL"} {
        error "no scan flop for [$old_master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}

set left [llength [instances_of DFF*]]
puts "scan swap: $swapped flops replaced, $left plain flops left"
if {$left > 0} {
    error "flops without a scan twin remain"
}

save_stage
