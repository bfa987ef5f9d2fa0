Sizing: opening-test units per lane
===================================

``OTU_COUNT`` sets the lane's size. The specification accepts 4 to 8
units and estimates 26,000 cells a lane at the planned 8. The lane was
synthesized at both values from the same RTL (commit 00dbfae, the only
change being the package constant for the second row), and the tile
testbench ran its workload, replay and stress runs at 4 units.

=========== ============= ========= ============== ==================
units       lane cells    registers visit_cycles   flit_to_il_cycles
=========== ============= ========= ============== ==================
8           15,342        4,489     7              10
4           11,952        4,099     9              12
=========== ============= ========= ============== ==================

Both counts lie below the estimate, and 8 units lies nearest it, so
``OTU_COUNT`` stays 8. The estimate was high mainly because each unit
builds its three squares from their symmetric partial products, which
took about a quarter off the test array, and because the stacks, valid
bits and queues came out smaller than planned. No function was added to
approach the estimate.

The run at 4 units also shows the plan's figures for that size: a visit
loop of 9 cycles and a response path of 12, the specification's bound
(design review DR-4). Only the three runs above were made at 4 units, in
a scratch copy; the layout was not tried at 4 units.
