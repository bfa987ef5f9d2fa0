set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# port drivers and loads
# the tile's timing views are written with TIMING_VIEW set, so that an integrator's own drivers are not counted twice
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# APB crossing
# pclk and clk are asynchronous; the four-phase handshake passes through two-flop synchronizers on each side,
# so only the wire and logic delay into the first stage is bounded, by one core period (core_period, in ps, which
# the file that sources this one sets)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# hold across an asynchronous crossing has no meaning
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# asynchronous resets
# rst_n and presetn are asserted at any time and each enters a two-flop synchronizer in its own domain,
# so the delay to the first stage is bounded by one core period and hold is not checked
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# spare entry bits
# the lane ties bits 127:122 of every entry low and its timing view has no arc for them, so they are held at 0 here
foreach lane {0 1 2 3} {
    foreach bit {122 123 124 125 126 127} {
        set_case_analysis 0 [get_pins "u_lane$lane/il_data\[$bit\]"]
    }
}
