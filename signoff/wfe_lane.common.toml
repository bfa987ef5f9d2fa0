[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# port budgets derived from the top's (see the plan, section Timing budgets)
[[timing.port]]
name = ["fill_valid", "fill_kind", "fill_slots", "fill_index", "fill_data", "cfg_il_depth", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["evt_valid", "evt_kind", "evt_slot", "evt_node", "evt_count", "slot_free", "cnt_*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["il_valid", "il_data"]
modes = ["func"]
output_ns = [0.0, 0.685]

[[timing.port]]
name = ["il_credit"]
modes = ["func"]
input_ns = [0.0, 0.56]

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
name = ["rst_n", "fill_valid", "fill_kind", "fill_slots", "fill_index", "fill_data", "cfg_il_depth", "il_credit"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["evt_valid", "evt_kind", "evt_slot", "evt_node", "evt_count", "slot_free", "cnt_*", "il_valid", "il_data"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["il_data[122]", "il_data[123]", "il_data[124]", "il_data[125]", "il_data[126]", "il_data[127]"]
reason = "bits 127:122 of an interaction-list entry are zero by its format (plan, Interaction-list entry)"

# lane-level bench: drives wfe_lane's own ports (tb/README.rst, Lane testbench)
[[extra_bench]]
top = "wfe_lane_tb"
files = ["tb/models/ICGx2_ASAP7_75t_L.v", "tb/models/fakeram_256x128.v", "tb/models/fakeram_256x64.v", "tb/models/fakeram_32x46.v",
         "tb/wfe_tb_pkg.sv", "tb/wfe_lane_tb.sv"]
plusargs = ["+test=walk", "+test=pairs", "+test=edges", "+test=tags", "+test=wide", "+test=overflow",
            "+test=collide", "+test=reset", "+test=credits", "+test=invalidate"]
