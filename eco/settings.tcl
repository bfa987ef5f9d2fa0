# request bus on the west third of the south edge
set request_port_count 66
set request_pin_layer M5
# eight M5 tracks apart
set request_pin_pitch 0.384
set request_pin_size {0.024 0.084}
set request_pin_edge_margin 2.0

# The revised request pins stand where release 1.2's revision has them, from x = 8.076 um, so that the revised chip
# floorplan keeps them, rather than centred on a new base's port buffers.
set request_pin_first_x 8.076
