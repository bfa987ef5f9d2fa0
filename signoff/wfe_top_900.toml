# 900 MHz grade of the top: the release's top configuration with the grade's limits, design file, constraints and build
include = ["signoff/wfe_top_900.limits.toml", "signoff/wfe_top.common.toml"]
design = "build/900/designs/design.json"
patience = 3

[files]
synth = "build/900/skid/wfe_top/1_synth.v"
def = "build/900/skid/wfe_top/6_final.def"
gds = "build/900/skid/wfe_top/6_final.gds"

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

# release 1.4's base top is release 1.3's routed base top with the skid-slice ECO
# the new flops and their leaf buffer join the clock tree, the two transfer pulse registers move into the request
# port's region, and the patch removes the cells that fed the pulse registers' old inputs
[frozen]
start = "build/900/wfe_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_req.skid_*", "clkbuf_leaf_skid_clk", "u_req.fetch_pulse*", "u_req.group_pulse*", "rebuffer4250", "rebuffer5033", "rebuffer5034", "rebuffer5035", "rebuffer5036", "rebuffer5037", "_21753_", "_21755_"]
reason = "the skid-slice ECO adds the request port's skid register to release 1.3's routed top"
