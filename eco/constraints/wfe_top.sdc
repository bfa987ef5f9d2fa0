# the core clock: 1250 ps (800 MHz); a speed grade's constraints set core_period before they source this file
if {![info exists core_period]} {
    set core_period 1250
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# scan is idle in this mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. constraints wfe_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# asynchronous resets: timed only by the bound on the way to their synchronizers
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# response in: 680 ps outside in the revised chip floorplan
set_input_delay {*}$core -max 680 [get_ports {rsp_valid rsp_data*}]
set_input_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data*}]
set_output_delay {*}$core -max 500 [get_ports rsp_ready]
set_output_delay {*}$core -min 0 [get_ports rsp_ready]

# request out
set_output_delay {*}$core -max 600 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -max 600 [get_ports req_ready]
set_input_delay {*}$core -min 0 [get_ports req_ready]

# interaction lists out: 625 ps outside in the revised chip floorplan; credits in
set_output_delay {*}$core -max 625 [get_ports {il*_valid il*_data*}]
set_output_delay {*}$core -min 0 [get_ports {il*_valid il*_data*}]
set_input_delay {*}$core -max 500 [get_ports {il*_credit}]
set_input_delay {*}$core -min 0 [get_ports {il*_credit}]

# APB
set_input_delay {*}$apb -max 4000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$apb -max 4000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# scan ports carry nothing while scan_en is 0; a nominal 400 ps keeps them timed
# chain 0 is the pclk chain, the others are on clk
set_input_delay {*}$apb -max 400 [get_ports {scan_in[0]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$apb -max 400 [get_ports {scan_out[0]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[0]}]
set core_chains_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_chains_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$core -max 400 $core_chains_in
set_input_delay {*}$core -min 0 $core_chains_in
set_output_delay {*}$core -max 400 $core_chains_out
set_output_delay {*}$core -min 0 $core_chains_out

unset core_period
