# the core clock's period in function mode, which bounds the crossings in the common constraints; a speed grade's
# constraints set core_period before they source this file
if {![info exists core_period]} {
    set core_period 1250
}
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# shift mode: scan_en high loads every register from its chain
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wfe_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# asynchronous resets: timed only by the bound on the way to their synchronizers
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]

# tester budget: 40% of the 10 ns shift period = 4 ns, at every port
# chain 0 and the APB ports are on pclk, all other ports on clk
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata* scan_in[0]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[0]}]
set core_inputs [get_ports {scan_en rsp_valid rsp_data* req_ready il*_credit scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_outputs [get_ports {rsp_ready req_valid req_data* il*_valid il*_data* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

unset core_period
