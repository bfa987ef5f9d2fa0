source flow/common/setup.tcl

# one corner a session, and no board drivers at the ports (TIMING_VIEW), so the top counts its own
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FOLDER)/$level.lef
write_timing_model -library_name ${level}_slow $::env(VIEW_FOLDER)/${level}_slow.lib
