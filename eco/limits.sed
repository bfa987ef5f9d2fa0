1i # the specification's limits for the revised chip floorplan, made from the top's locked limits by eco/limits.sed; do not edit
/^name = \["rsp_valid", "rsp_data"\]/,/^input_ns/s/^input_ns = \[0\.0, 0\.5\]$/input_ns = [0.0, 0.68]/
/^name = \["il\*_valid", "il\*_data"\]/,/^output_ns/s/^output_ns = \[0\.0, 0\.5\]$/output_ns = [0.0, 0.625]/
