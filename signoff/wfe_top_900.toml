# 900 MHz grade of the top: the release's top configuration with the grade's limits, design file, constraints and build
include = ["signoff/wfe_top_900.limits.toml", "signoff/wfe_top.common.toml"]
design = "build/900/designs/design.json"
patience = 3

[files]
synth = "build/900/wfe_top/1_synth.v"
def = "build/900/wfe_top/6_final.def"
gds = "build/900/wfe_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "wfe_lane"
lef = "build/900/wfe_lane/views/wfe_lane.lef"
gds = "build/900/wfe_lane/6_final.gds"
lib = { slow = "build/900/wfe_lane/views/wfe_lane_slow.lib", typical = "build/900/wfe_lane/views/wfe_lane_typical.lib", fast = "build/900/wfe_lane/views/wfe_lane_fast.lib" }
report = "build/900/signoff/wfe_lane_900/report.json"

[[mode]]
name = "func"
sdc = ["grade/900/constraints/wfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["grade/900/constraints/wfe_top_shift.sdc"]
