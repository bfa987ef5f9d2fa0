# The skid-slice ECO's settings (eco/skid/skid.tcl), read after the level's and the grade's own.
# the new cells go into the request registers' region, west of where it overlaps lane 3's register region
set request_region request_registers
set keep_west_of 57.08
# the largest change of an existing flop's clock arrival that a leaf's new sinks may cause, in ps (finding R5-1)
set clock_arrival_limit 5.0
# what the allotment leaves below that limit, for the clock check's own session on the placed database
set clock_arrival_margin 0.5
