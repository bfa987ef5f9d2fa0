# outline: the lanes stand in one column against the east edge, the shared units in the west strip
# west strip: two columns of upright cache macros (2 x 16.72 um) facing one pin channel (18 um), and a spine of 16.5 um beside the lanes
set west_strip 68.0
set east_strip 9.0
set lane_channel 6.0
# least spare height at each end of the lane column, and the gaps in the east cache column
set column_ends 6.0
set macro_gap 6.0
set core_margin 1.08
set macro_halo 2.0
# rows stop 3 um from a macro above or below, so the 6 um channels between lanes keep none
set row_halo_y 3.0

# the cache macros stand upright like the lane's node buffer banks; pins need a channel that rows with taps fit in
set macro_channel 18.0
set apb_band 20.0
set request_band 24.0
set tag_macro_pattern *tag*
# the tag macro stands at the middle of the east column, between the north and south data macros

# rows, taps and layers
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set bottom_layer M2
set top_layer M7
set clock_bottom_layer M4

# placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# scan chains per clock domain, in the order of the scan ports; they start and end at the north edge
set chains {pclk 1 clk 3}
set chain_direction {y high}
set chain_column_width 3.0
set asynchronous_ports {rst_n presetn}

# Every pin where release 1.2 has it, so that each release drops into the same chip floorplan. The pin placer follows
# the netlist: on a new netlist it moved 370 of the top's 954 signal pins, rsp_valid and rsp_ready by 25 um.
set pin_file flow/top/wfe_top.pins

# scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_column 10.0

# A leaf group also ends at a half perimeter of 60 um. A group of 24 sinks strung along a sparse column once drove
# 360 um of wire, and the scan enable's slew came to 355 ps against the 320 ps limit.
set scan_enable_span 60.0

# registers at the ports
set edge_register_depth 12.0
set edge_register_margin 4.0

# clock tree, in the main flavour; the cache macros join the register tree once it is built
set detached_macros fakeram_*
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_level 2
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set hold_margin 15
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing: M2 to M7 for signals, M1 for pin access; fill after routing
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
