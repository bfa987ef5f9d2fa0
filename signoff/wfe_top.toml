include = ["signoff/wfe_top.limits.toml", "signoff/wfe_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/skid/wfe_top/1_synth.v"
def = "build/skid/wfe_top/6_final.def"
gds = "build/skid/wfe_top/6_final.gds"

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


# release 1.4's base top is release 1.3's routed base top with the skid-slice ECO
# the new flops and their leaf buffer join the clock tree, the two transfer pulse registers move into the request
# port's region, and the patch removes the cells that fed the pulse registers' old inputs
[frozen]
start = "build/wfe_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_req.skid_*", "clkbuf_leaf_skid_clk", "u_req.fetch_pulse*", "u_req.group_pulse*", "rebuffer4996", "rebuffer4997", "rebuffer4998", "rebuffer4999", "_21707_", "_21709_"]
reason = "the skid-slice ECO adds the request port's skid register to release 1.3's routed top"
