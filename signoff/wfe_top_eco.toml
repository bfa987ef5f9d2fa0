# the locked limits with the revised response and interaction-list budgets, made by make from eco/limits.sed
include = ["build/eco/wfe_top_eco.limits.toml", "signoff/wfe_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/wfe_top/1_synth.v"
def = "build/eco/wfe_top/6_final.def"
gds = "build/eco/wfe_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "wfe_lane"
lef = "build/wfe_lane/views/wfe_lane.lef"
gds = "build/eco/wfe_lane/6_final.gds"
lib = { slow = "build/wfe_lane/views/wfe_lane_slow.lib", typical = "build/wfe_lane/views/wfe_lane_typical.lib", fast = "build/wfe_lane/views/wfe_lane_fast.lib" }
report = "build/signoff/wfe_lane_eco/report.json"

[[mode]]
name = "func"
sdc = ["eco/constraints/wfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfe_top_shift.sdc"]

# the revision starts from the base's routed top and moves only the request bus and its port buffers
# pin_order is not kept: the request pins leave the west edge, so rsp_data[0] gets a new neighbour there
[frozen]
start = "build/wfe_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "outline", "pins"]
except = ["req_valid", "req_ready", "req_data*"]
reason = "the revised chip floorplan moves the request bus to the west third of the south edge"
