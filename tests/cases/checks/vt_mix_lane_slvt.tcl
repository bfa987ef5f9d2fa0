# a copy of the placed lane with two cells in five turned SLVT, above the 35% limit
read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set database [ord::get_db]

set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $name]} continue
    incr index
    if {$index % 5 >= 2} continue
    set twin [$database findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "fault: $swapped cells swapped to SLVT"

write_db $::env(BAD_OUTPUT)
