source flow/common/setup.tcl

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

# the clock gates stay in; the tree is built after placement
global_placement -timing_driven -routability_driven -density $place_density

save_stage
