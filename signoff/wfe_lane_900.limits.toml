# Rockrose-WFE walk lane, 900 MHz grade: limits from the block implementation specification
# the release's limits with the core clock at 900 MHz; port budgets and uncertainties stay in ps,
# and the macro powers, given at 800 MHz, scale with the clock by 9/8
kind = "block"
kit = "asap7"
cells = 52000            # twice the 26,000-cell estimate

[limits]
ir_drop_pct = 1.5        # the lane's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# every macro named here must be in the layout: the lane holds its node buffer in two
# fakeram_256x64 banks and its stacks in two fakeram_32x46, and no fakeram_256x128
macro_mw.fakeram_32x46 = 1.69
# a node buffer bank: the specification's 6 mW (32,768 bits) and 1.5 mW (1,472 bits) fit 1.29 mW a macro
# and 0.144 uW a bit, which gives 3.64 mW for 16,384 bits; 4 mW is taken at 800 MHz
macro_mw.fakeram_256x64 = 4.5

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[goal]]
figure = "bench_max_visit_cycles"
max = 7

# outline at RTL freeze: a 2:1 lane at 53% starting utilization
# the frozen RTL places 2,535 um2 of cells and 1,541 um2 of macros at the floorplan,
# so 53% +- 1% gives a core of 7,548 to 7,838 um2 (about 123 x 62 to 125 x 63 um) and a die of at most 8,300 um2
[[goal]]
figure = "die_area_um2"
max = 8300
