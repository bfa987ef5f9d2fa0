# the core clock: 1250 ps (800 MHz); a speed grade's constraints set core_period before they source this file
if {![info exists core_period]} {
    set core_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]
unset core_period

# scan is idle in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wfe_lane_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset, from a register at the top
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# fill, events, status and counters are register to register with the top
# 400 ps outside: the top's launch or capture register beside the lane's west edge, its clock-to-output and the spine wire
set_input_delay {*}$core -max 400 [get_ports {fill_* cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {fill_* cfg_*}]
set_output_delay {*}$core -max 400 [get_ports {evt_valid evt_kind evt_slot evt_node* evt_count* slot_free* cnt_*}]
set_output_delay {*}$core -min 0 [get_ports {evt_valid evt_kind evt_slot evt_node* evt_count* slot_free* cnt_*}]

# interaction list
# out: 625 ps for the top's port (its revised budget) + 60 ps for the port buffer strip = 685 ps
set_output_delay {*}$core -max 685 [get_ports {il_valid il_data*}]
set_output_delay {*}$core -min 0 [get_ports {il_valid il_data*}]
# in: 500 ps for the top's port + 60 ps for the port buffer strip = 560 ps
set_input_delay {*}$core -max 560 [get_ports il_credit]
set_input_delay {*}$core -min 0 [get_ports il_credit]

# scan ports carry nothing while scan_en is 0; 400 ps as for the other boundary registers keeps them timed
set_input_delay {*}$core -max 400 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 400 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
