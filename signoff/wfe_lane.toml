include = ["signoff/wfe_lane.limits.toml", "signoff/wfe_lane.common.toml"]
design = "designs/wfe_lane.json"

[files]
synth = "build/wfe_lane/1_synth.v"
def = "build/wfe_lane/6_final.def"
gds = "build/wfe_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["constraints/wfe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_lane_shift.sdc"]
