create_clock -name clk -period 10000 [get_ports clk]

# shift mode: scan_en high loads every register from its chain
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wfe_lane_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# tester budget: 40% of the 10 ns shift period = 4 ns, at every port
set inputs [get_ports {rst_n fill_* cfg_* il_credit scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
