include = "signoff/wfe_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/wfe_top/1_synth.v"
def = "build/wfe_top/6_final.def"
gds = "build/wfe_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "wfe_lane"
lef = "build/wfe_lane/views/wfe_lane.lef"
gds = "build/wfe_lane/6_final.gds"
lib = { slow = "build/wfe_lane/views/wfe_lane_slow.lib", typical = "build/wfe_lane/views/wfe_lane_typical.lib", fast = "build/wfe_lane/views/wfe_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/wfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan ports in func mode: scan_en is 0, a nominal budget keeps them timed
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.4]

# functional ports in shift mode: the tester's 4 ns
[[timing.port]]
name = ["rsp_valid", "rsp_data", "req_ready", "il*_credit", "psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rsp_ready", "req_valid", "req_data", "il*_valid", "il*_data", "prdata", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 4.0]
