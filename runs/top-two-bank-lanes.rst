Top around the two-bank lanes
=============================

With the node buffer in two banks the lane is 127.12 x 63.72 um instead of
172.85 x 86.40 um (*Lane floorplan with the node buffer in two banks*). Four
such lanes with three 6 um channels and 6 um at each end make a column of
284.88 um, lower than the east cache column of three upright 84 um macros,
two 6 um gaps, the 20 um APB band and the 24 um request band (308 um). A
core sized from the lane column alone would leave the tag macro overlapping
its neighbours (design review, R4-1).

Change
------

The floorplan stage takes the taller of the two columns for the core's
height: 308.07 um, 1,141 rows. The width is the 68 um west strip, a lane
and the 9 um east strip, so the die is 206.28 x 310.23 um, 1.504:1. The
macro stage centres the lane column, which leaves 17.6 um at each end and
keeps the lanes 6 um apart, and it stands the tag macro midway between the
east column's data macros (6 um gaps). Pins, port registers and the grid
follow the outline by query, as before.

Two settings were tried at global route, both on the placement density. At
0.50 instead of 0.60 the overflow at the end of global routing fell from 22
to 3 tracks on one synthesized netlist, but on the netlist synthesized
against the final lane views it stayed at 22, where 0.60 gives 7. A cache
channel of 22 um instead of 18 um gave 17 and a placement 96 ps short of
setup. Both were dropped. The overflow sits in the cache channel at the tag
macro's pin face, below the middle of the strip, where the unpacker and
cache control gather beside the response registers.

Result
------

Flow figures come from each build's own reports, on the build that went on
to sign-off.

=================================== ======================= =======================
figure                              release 1.0             two-bank lanes
=================================== ======================= =======================
die (um)                            252.02 x 378.00         206.28 x 310.23
aspect (north-south)                1.500:1                 1.504:1
utilization at the floorplan        73.2%                   65.8%
setup at placement (slow)           +151.3 ps               +99.3 ps
global route overflow (tracks)      3                       7
setup, routed (flow)                +202.9 ps               +186.6 ps
hold, routed (fast / slow, flow)    +12.2 / +22.1 ps        +10.4 / +22.0 ps
hold buffers                        1,497                   987
standard cells, final               17,639                  17,905
router violations                   0                       0
wire length, routed                 326,599 um              278,989 um
channels between lanes              5.95 um                 5.98 um
=================================== ======================= =======================

The worst placed path is still ``req_ready`` into the enables of the request
register. The floorplan check passes on the placed top: aspect 1.504:1, the
lanes in one column 10.08 um from the east edge, three channels of 5.98 um
with no cell inside, the five cache macros with clear halos, and every pin
group on its edge.

Not checked
-----------

The congestion heat map was not drawn (no display). The overflow of the
global routes moves with the synthesized netlist, which is synthesized again
whenever the lane's timing views change, so the two density figures above
come from two netlists.
