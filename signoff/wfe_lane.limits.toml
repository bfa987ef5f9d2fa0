# Rockrose-WFE walk lane: limits from the block implementation specification
kind = "block"
kit = "asap7"
cells = 52000            # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5        # the lane's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram_32x46 = 1.5

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[goal]]
figure = "bench_max_visit_cycles"
max = 7
