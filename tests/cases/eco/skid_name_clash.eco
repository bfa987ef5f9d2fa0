# a new cell named as the net that it drives, which no netlist can hold
ref ready port req_ready
cell u_req.eco_clash INVx1_ASAP7_75t_L A=ready Y=u_req.eco_clash
