# Rockrose-WFE tile top, 900 MHz grade: limits from the block implementation specification
# the release's limits with the core clock at 900 MHz; port budgets and uncertainties stay in ps,
# and the macro powers, given at 800 MHz, scale with the clock by 9/8
kind = "block"
kit = "asap7"
cells = 30000            # twice the top's own 15,000-cell estimate

[limits]
ir_drop_pct = 1.5        # the top's share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.75

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# response in
[[timing.port]]
name = ["rsp_valid", "rsp_data"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["rsp_ready"]
modes = ["func"]
output_ns = [0.0, 0.5]

# request out
[[timing.port]]
name = ["req_valid", "req_data"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["req_ready"]
modes = ["func"]
input_ns = [0.0, 0.6]

# interaction lists out, credits in
[[timing.port]]
name = ["il*_valid", "il*_data"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["il*_credit"]
modes = ["func"]
input_ns = [0.0, 0.5]

# APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.0]

# every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_max_visit_cycles"
max = 7

[[goal]]
figure = "bench_max_flit_to_il_cycles"
max = 12
