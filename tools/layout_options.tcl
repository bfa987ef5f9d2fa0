# laypnr pads hold ends that already meet -hold_margin; at global route that alone added 340 buffers to the lane
set hold_repair_options {-hold_missed_only}
