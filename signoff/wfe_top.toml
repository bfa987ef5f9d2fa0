include = ["signoff/wfe_top.limits.toml", "signoff/wfe_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/wfe_top/1_synth.v"
def = "build/wfe_top/6_final.def"
gds = "build/wfe_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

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
