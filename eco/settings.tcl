# request bus on the west third of the south edge
set request_port_count 66
set request_pin_layer M5
# eight M5 tracks apart
set request_pin_pitch 0.384
set request_pin_size {0.024 0.084}
set request_pin_edge_margin 2.0
