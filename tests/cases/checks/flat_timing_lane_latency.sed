# an ideal clock latency of 700 ps at lane 2's clock pin: its registers come about 380 ps after the others,
# and past the tile's insertion limit of 595 ps
$a\
set_clock_latency 700 [get_pins u_lane2/clk]
