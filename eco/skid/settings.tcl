# The skid-slice ECO's settings (eco/skid/skid.tcl), read after the level's and the grade's own.
# the new cells go into the request registers' region, west of where it overlaps lane 3's register region
set request_region request_registers
set keep_west_of 57.08
# the largest change of an existing flop's clock arrival that a leaf's new sinks may cause, in ps (finding R5-1)
set clock_arrival_limit 5.0
# what the allotment leaves below that limit, for the clock check's own session on the placed database
set clock_arrival_margin 0.5
# req_ready's paths through the new select logic are repaired to this setup slack, in ps, about what release 1.3
# gave them, since the repair otherwise stops at zero
set skid_setup_margin 200
# the delay cell in front of each register that req_ready reaches through one gate
set skid_hold_cell HB2xp67_ASAP7_75t_L
# how far from a moved pulse register a leaf buffer may stand to take it, in um
set pulse_leaf_reach 80
# sizes that the new leaf buffer may take when the moved pulse registers hang on it too
set leaf_buffer_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
