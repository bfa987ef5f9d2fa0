source flow/common/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the lane's supply pins for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# stacks: narrow macros in the middle of the lane, so straps of their own cross them at a finer pitch
define_pdn_grid -name stacks -macro -cells fakeram_32x46 -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid stacks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid stacks -layers {M4 M5}
add_pdn_connect -grid stacks -layers {M5 M6}

# banks: their M4 rails cross the M5 straps
define_pdn_grid -name macros -macro -default -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_supply_pins
check_grid

save_stage
