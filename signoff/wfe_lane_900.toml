# 900 MHz grade of the lane: the release's lane configuration with the grade's limits, design file, constraints and build
include = ["signoff/wfe_lane_900.limits.toml", "signoff/wfe_lane.common.toml"]
design = "build/900/designs/wfe_lane.json"

[files]
synth = "build/900/wfe_lane/1_synth.v"
def = "build/900/wfe_lane/6_final.def"
gds = "build/900/wfe_lane/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["grade/900/constraints/wfe_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_lane_shift.sdc"]
