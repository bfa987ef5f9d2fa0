# an ideal clock latency of 700 ps at the output register's valid bit: past the insertion limit of 595 ps, and
# about 350 ps after the top's other flops
$a\
set_clock_latency 700 [get_pins u_req.req_valid*/CLK]
