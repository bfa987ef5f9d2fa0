source flow/common/setup.tcl
estimate_parasitics -placement

# worst hold path of every endpoint under 100 ps, at both corners
set out [open $::env(ENDPOINTS_OUT) w]
foreach scene {fast slow} {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 100 -sort_by_slack] {
        puts $out [join [list $scene [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [format %.2f [get_property $path slack]]] \t]
    }
}
close $out

# the leaf net of every register
set out [open $::env(LEAVES_OUT) w]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst isBlock] || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    puts $out "[$inst getName]\t[[$clock_pin getNet] getName]"
}
close $out
