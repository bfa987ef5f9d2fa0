# outline: 2:1 at the starting utilization
set utilization 53.0
set aspect 2.0
set core_margin 1.08
set macro_halo 2.0
set row_halo_y 2.0

# node buffer banks: both upright, the first against the west edge with its pins facing east, the second across
# a pin channel with its pins facing west, so that address, enables and clock cross the channel
set bank_orientations {MY R0}
set bank_channel 10.0
# rows west of the banks hold the port buffers of the west pins that the banks would otherwise push north
set bank_west_gap 4.0

# rows, taps and layers
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set bottom_layer M2
set top_layer M6
set clock_bottom_layer M4

# signal pins on M6, which passes over the node buffer along the west edge
set pin_layer M6

# placement
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# scan chains per clock domain, in the order of the scan ports; they start and end at the west edge
set chains {clk 2}
set chain_direction {x low}
set chain_column_width 3.0
set asynchronous_ports {}

# scan enable tree
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_root_buffer BUFx12f_ASAP7_75t_L
set scan_enable_fanout 24
set scan_enable_column 10.0

# interaction-list registers: a band along the east edge, a little longer than the pins' span
set edge_register_depth 8.0
set edge_register_margin 4.0

# clock tree, in the main flavour; the SRAMs join the register tree once it is built
set detached_macros fakeram_*
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_level 2
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing: M2 to M6 for signals, M1 for pin access; fill after routing
set routing_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
