Top outline trial at 1.5:1
==========================

The first full pass left the top at 274.05 x 378.00 um (1.379:1 taller
north-south) against the specification's 1.5:1. The lane column sets the
height, so only the west strip could give way. It was 90 um wide: three cache
macros side by side in the north group (two facing one pin channel, the tag
macro back to back with the second), an 18 um channel, and a 20 um spine
beside the lanes. The top's own 2,730 um2 of cells filled about a tenth of
that strip, and the placed picture showed it mostly empty between the north
and south groups.

Change
------

The strip is now 68 um: two columns of upright cache macros (16.72 um each)
whose pins face one shared 18 um channel, the west column mirrored (MY) and
the east column in R0, and a spine of 16.5 um beside the lanes. The data
macros take the north and south ends of both columns. The tag macro stands
in the east column at the tile's middle, beside the cache control and the
response registers, which stay at the middle of the west edge. The request
registers keep the south-west corner and the APB registers the north band.
The request registers' region is clipped to the strip, which no longer holds
its old 72 um width. Nothing else changed: the same netlist, settings and
lane views.

Result
------

Both columns come from the full flow to GDS at 8 threads, on the same
synthesized netlist.

=================================== ================== ==================
figure                              90 um strip        68 um strip
=================================== ================== ==================
die (um)                            274.05 x 378.00    252.02 x 378.00
aspect (north-south)                1.379:1            1.500:1
utilization at the floorplan        67.2%              73.2%
setup at placement (slow)           +53.0 ps           +151.3 ps
global route overflow (tracks)      8                  3
global route wirelength             366,507 um         369,558 um
setup after the tree (slow)         +107.9 ps          +196.0 ps
setup at global route (slow)        +125.8 ps          +166.2 ps
final setup (slow, flow)            +150.8 ps          +202.9 ps
final hold (fast, flow)             +9.7 ps            +12.2 ps
hold buffers                        1,179              1,497
router violations                   0                  0
=================================== ================== ==================

The worst placed path is the same in both: ``req_ready`` into the enables of
the request register (``u_req.req_data``). It gained 98 ps because the
request registers now sit in a narrower corner region beside their pins. At
global route and after it, the worst path runs from the cache's fill pointer
(``u_cache.fill_head``) to lane 0's fill data register in the crossbar, with
166 ps to spare.

Congestion
----------

The heat map of the router's congestion could not be drawn: the picture
script runs without a display, and its heat maps stay empty there
(``GUI-0066``). The reading below comes from the global router's own report
instead. With 68 um the layers' usage rises from 8.7% to 10.6% of the
adjusted capacity, M3 the most (14.6% to 20.0%). Global routing leaves 3
tracks of overflow against 8 before, all on M2 and M4 in a 1 um column at
x = 11.4 to 12.5 um, y = 195 to 201 um. That is the east side of the response
registers, where the ``rsp_data`` pins' wires meet the registers, the same
spot as with the 90 um strip. The spine and the shared pin channel report no
overflow, and the detailed router ends with no violation.

Decision
--------

Adopted: no overflow beyond what the 90 um strip had, placed timing better by
98 ps and the router clean. The outline chosen here is the one that the
revision keeps. The whole sign-off of the new top is recorded with the base's
``make signoff``.

Not checked here: the hold buffers rose by 318, which the final hold slack
absorbs, and their cause was not traced.
