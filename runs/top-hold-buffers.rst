Hold buffers of the top by class
================================

The top (``wfe_top``) repairs hold twice, after the clock tree and at global
route, with a margin of 15 ps at both corners. The lane (``wfe_lane``) does
the same with a margin of 10 ps. Release 1.0 of the top (252.02 x 378.00 um)
carried 1,497 hold buffers among its 17,639 standard cells. This record sorts
the top's hold endpoints by class at the clock tree stage, before any repair,
traces each class to its cause, and follows the two changes that the flow has
since taken: scan chains ordered along the clock tree, and the kit's hold
buffers allowed in hold repair.

Method
------

Every figure comes from the router's timer with the flow's own setup,
libraries and constraints. The clock tree stage and the repair after it use
the placement estimate, the repair at global route uses the global route
estimate, and the final stage uses the extracted parasitics. The sessions
read the databases of finished builds with 4 threads each. No stage of the
new floorplan was run again for this record.

An endpoint is counted when its worst hold path at either corner has less
than the level's margin at the clock tree stage (``4_1_clock``). Its class
follows from the startpoint and the end pin of that path. Hold buffers are the
instances named ``hold<N>``, counted under the repair that inserted them:
after the tree (``4_2_repair``) or at global route (``5_1_groute``). The
final stage adds none. On release 1.0 a buffer was counted in the class of
the endpoints that it feeds through other hold buffers. On the new floorplan
it is counted in the class of the endpoint of its worst hold path, which also
places the buffers that sit before an input buffer or a gate.

Release 1.0
-----------

These figures come from the stage scripts run on the released placed top
(``3_4_detail``) and the released lane views. Run unchanged, they reproduce
the released build's summaries exactly.

========================= ========= ======== ======== =================== ==================
class                     endpoints worst FF worst SS buffers, repair     buffers, repair
                                    (ps)     (ps)     after the tree      at global route
========================= ========= ======== ======== =================== ==================
response inputs           257       -33.7    -36.9    1,142               74
scan hops (SI)            178       -5.9     +7.8     185                 57
APB inputs                8         +12.9    over 15  8                   10
scan inputs               3         -22.1    -33.6    7                   0
register to register (D)  5         +13.2    over 15  4                   8
credit inputs             1         +10.7    over 15  1                   0
request ready             0         over 15  over 15  0                   1
lane, macro pins, reset   0         over 15  over 15  0                   0
total                     452                         1,347               150
========================= ========= ======== ======== =================== ==================

No endpoint at a lane pin or an SRAM pin came near the margin, and the
asynchronous resets are not checked for hold. Outputs met hold with more
than the margin.

The same scripts were then run from the clock tree on with the chain order
described under Scan hops. The top had 393 endpoints under the margin at the
tree and 1,401 hold buffers in the end, with final hold of +12.5 ps at FF and
+31.8 ps at SS. Allowing the hold cells as well brought it to 814 hold cells,
with final hold of +10.9 ps at FF and +33.0 ps at SS. With the chain order
alone the lane had 695 hold buffers instead of 773. These were trials on the
released databases, not rebuilds.

New floorplan
-------------

The new floorplan has a lane of 127.12 x 63.72 um, with its node buffer in
two banks, and a top of 206.28 x 310.23 um (Rockrose-WFE tile: implementation
plan, Floorplan). Two full builds of it are compared.

====== ===================================================================
build  flow
====== ===================================================================
before commit 25494fd: chains in location order, plain buffers only
after  commit 594162e: the chain order and the hold cells of this record
====== ===================================================================

The lane's synthesized netlist, placement and clock tree are the same in
both builds, and every register sits on the same leaf net. The lane's
columns therefore differ only by the two changes. The top is synthesized
again against each build's lane timing views, so its netlists differ a
little (12,457 and 13,294 synthesized cells, with the same registers). Its
clock trees differ as a result, and so do some of its smaller classes.

Endpoints by class
~~~~~~~~~~~~~~~~~~

The top at the clock tree stage, with the 15 ps margin:

=========================== ========= ======== ======== ========= ======== ========
class                       before    before   before   after     after    after
                            endpoints FF (ps)  SS (ps)  endpoints FF (ps)  SS (ps)
=========================== ========= ======== ======== ========= ======== ========
response inputs             257       -21.6    -24.6    257       -21.1    -23.9
scan hops (SI)              238       -3.1     +8.9     214       +7.1     over 15
scan hops between leaf nets 107       -3.1     +8.9     36        +7.1     over 15
scan hops on one leaf net   131       +13.3    over 15  178       +12.0    over 15
register to register (D)    55        +7.7     over 15  1         +14.6    over 15
scan inputs                 3         -27.2    -40.8    3         -13.6    -13.3
APB inputs                  0         over 15  over 15  10        +12.2    over 15
lane pins                   0         over 15  over 15  7         +9.1     over 15
macro pins                  1         +12.2    over 15  0         over 15  over 15
outputs, resets             0         over 15  over 15  0         over 15  over 15
total                       554                         492
below 0 ps                  267                         258
=========================== ========= ======== ======== ========= ======== ========

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

=========================== ============ ============ ============ ============
class                       before, tree before,      after, tree  after,
                            repair       global route repair       global route
=========================== ============ ============ ============ ============
response inputs             768          5            288          7
scan hops between leaf nets 125          23           43           13
scan hops on one leaf net   153          44           182          49
register to register (D)    51           31           1            5
scan inputs                 8            0            3            0
APB inputs                  0            0            4            10
lane pins                   0            8            5            20
macro pins                  1            2            0            0
interaction-list outputs    0            56           0            39
total                       1,106        169          526          143
HB cells                    0            0            526          143
BUF cells                   1,106        169          0            0
=========================== ============ ============ ============ ============

The before build ends with 834 ``BUFx2`` and 441 ``BUFx4`` (79 of the first
repair's ``BUFx2`` were upsized at global route). The after build ends with
407 ``HB1xp67``, 4 ``HB2xp67``, 32 ``HB3xp67`` and 226 ``HB4xp67``, and no
plain buffer. Their area falls from 105.8 to 49.9 um2.

The lane, with its 10 ps margin (buffers given as repair after the tree plus
repair at global route):

========================= ========= ======= ======= ======== ========= ======= ======= ========
class                     before    before  before  before   after     after   after   after
                          endpoints FF (ps) SS (ps) buffers  endpoints FF (ps) SS (ps) buffers
========================= ========= ======= ======= ======== ========= ======= ======= ========
fill inputs (fill_data)   128       -28.3   -30.1   364 + 3  128       -28.3   -30.1   181 + 12
scan hops (SI)            105       -5.3    +7.1    108 + 12 12        -2.8    over 10 12 + 4
macro pins                51        +3.3    over 10 55 + 2   50        +3.3    over 10 53 + 0
register to register (D)  34        +3.3    over 10 34 + 36  34        +3.3    over 10 34 + 40
fill index inputs         8         -12.8   -2.3    13 + 0   8         -12.8   -2.3    7 + 3
scan inputs               2         -26.6   -30.6   5 + 1    2         -26.6   -30.6   2 + 1
credit input              1         +7.9    over 10 1 + 0    1         +7.9    over 10 0 + 0
total                     329                       580 + 54 235                       289 + 60
========================= ========= ======= ======= ======== ========= ======= ======= ========

The lane's macro pins are mostly the stack macros' write data. In the after
build the lane's repairs chose 287 and 42 hold cells and 2 and 18 plain
buffers. One plain buffer of the first repair became a hold cell at global
route, so the lane ends with 330 HB cells and 19 ``BUFx2`` or ``BUFx4``.

Result
~~~~~~

=========================================== =========== =========== =========== ===========
figure                                      top before  top after   lane before lane after
=========================================== =========== =========== =========== ===========
endpoints under the margin at the tree      554         492         329         235
hold buffers, repair after the tree         1,106       526         580         289
hold buffers, repair at global route        169         143         54          60
hold buffers, final                         1,275       669         634         349
of which HB cells                           0           669         0           330
hold buffer area, final (um2)               105.8       49.9        53.6        25.8
standard cells, final                       18,220      18,342      17,567      17,284
standard cell area, final (um2)             2,865       2,838       3,123       3,080
final hold FF, function and shift (ps)      +9.6        +11.3       +7.7        +8.8
final hold SS, function and shift (ps)      +21.5       +29.1       +20.4       +28.1
final setup SS, function (ps)               +255.3      +205.8      +56.8       +54.2
router violations                           0           0           0           0
scan shift of the final netlists            not run     pass        not run     pass
=========================================== =========== =========== =========== ===========

Both modes give the same worst hold in every build, because each times the
hold checks at both D and SI. In the top, the function mode's worst path at
SS ends at an SI pin, and the shift mode's worst paths include D pins. The scan shift
check of the after build shifted the lane's 2 chains (4,489 registers) and
the top's 12 chains with the four lanes (21,791 registers).

The final summary of the after top reads::

    worst hold slack 11.3 ps
    worst hold slack at the slow corner 29.1 ps
    hold buffers 669

Response inputs
---------------

The after build's hold report at the clock tree stage starts with the
response data. The port's budget counts from the register nearest the
tree's mean arrival (``u_csr.counters[495]``), and the capture register sits
behind the response clock gate.

::

     316.5 ^ u_csr.counters[495]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     348.2 v u_rsp.flit_data[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     315.3 ^ u_rsp.u_flit_gate.u_icg/GCLK (ICGx6p67DC_ASAP7_75t_SL)
     356.5 ^ u_rsp.flit_data[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0   clock reconvergence pessimism
     -23.9   slack (VIOLATED)

The two clock paths share the tree down to ``clkbuf_5_6__f_clk``, which the
early path reaches at 225.2 ps and the late one at 257.8 ps. So 32.6 ps of
the 40.0 ps between the two clock pins comes from the 5% derates on the
shared part, for which the timer gives no reconvergence credit because the
budget counts from a reference pin. At FF the clock pins are 22.9 ps apart,
19.7 ps of it on the shared part. With the 8 ps uncertainty and the hold time
(7.6 ps at SS, 6.7 ps at FF), the port needs 55.6 ps at SS and 37.6 ps at FF
between pin and register, and the path through the port buffer has 31.7 ps
and 16.4 ps.

The cause is the hold side of the response budget, 0 ps from the mean
arrival, under the 5% derates (Rockrose-WFE tile: implementation plan,
Timing budgets). Clocking the response registers earlier would move the
need into the next stage. In the before build the final worst hold at FF is
such a path, from ``u_rsp.flit_data[60]`` to ``u_desc.buffer[60]`` at
+9.6 ps. The budget, the derates and the uncertainty are locked, so the
class stays, with the same 257 endpoints in both builds. The hold cells give
more delay a cell, and the class now takes 1.15 cells an endpoint (295)
instead of 3.0 plain buffers (773). The lane's fill inputs have the same
cause from the lane's own 0 ps budget, and their buffers fall from 367 to
193. The scan inputs, which count from the core clock's mean arrival (chain
0 from pclk's), have the same cause on a small scale. Their worst hold moves
from -40.8 to -13.6 ps with the other tree.

The flow picks the reference register while it reads the constraints,
before any parasitics are estimated. With placement parasitics the pick lies
3.9 ps (before) and 6.6 ps (after) at SS behind the mean of the clk
registers (312.4 and 333.7 ps), against 0.6 ps on release 1.0. A later
reference delays the input data, so this helps hold slightly and costs setup
as much. It was left unchanged.

Scan hops
---------

A hop between two registers on one leaf net has about 30 ps of clock to
output at FF, less the hold time and the 8 ps uncertainty, so it ends at 12
to 15 ps. That is just under the top's margin and over the lane's. A hop
between leaf nets also loses the derates of the clock paths below the
leaves' common buffer. The old order after the tree grouped each leaf's
registers but put the leaves in the order of their mean place on the
stitched chain, so a hop between leaves often joined leaves whose common
buffer was near the root.

The chain order after the tree now follows the tree. The leaves of a chain
are visited depth first from the root, and siblings go latest first by their
mean clock arrival, so that a hop between leaves joins close branches and
captures no later than it launches. The first and the last register of each
chain keep their places at the scan ports, and the registers of a leaf still
follow by nearest neighbour.

In the lane, on the same tree, the hops between leaf nets stay at about 300
(298 before, 300 after). Those under the margin fall from 104 to 12 and
their buffers from 120 to 16. The chains grow from 14,099 to 14,771 um of
hops. The flow's log of the after lane reads::

    scan chain 0: 2245 registers, hops between leaf nets 1451 before, 160 after
    scan chain 1: 2244 registers, hops between leaf nets 1638 before, 140 after

In the top the two trees differ, with 306 hops between leaf nets before and
242 after. Those under the margin fall from 107 to 36, none below 0 ps
(worst +7.1 ps), and their buffers from 148 to 56. The hops on one leaf net
under the margin rise from 131 to 178, and their buffers from 197 to 231,
because more hops now lie inside leaves and each of them ends just under
the margin. The scan class as a whole goes from 345 buffers to 287.

Other classes
-------------

The register to register class of the before build (55) is mostly the
unpacker's records into the cache fill entries, which sit behind the fill
clock gates, and the response registers into the descriptor buffer. One of
them remains on the after build's tree. The after build's APB inputs
(``paddr``, ``pwdata``) and lane pins (``u_lane2/evt_node`` into the
crossbar's event registers) lie between +9.1 and +12.2 ps at FF. These
classes follow the trees and not the flow's changes.

No interaction-list output lies under the margin at the tree (worst
+26.4 ps and +24.1 ps at FF), but the global route estimate brings some of
them to it, and the repair there puts 56 (before) and 39 (after) buffers on
them. Extracted, they end at +31.8 ps and +27.8 ps. On these outputs the
global route estimate takes at least 12.8 ps (before) and 11.8 ps (after)
more from every end than extraction does, with medians of 18.2 and 13.6 ps. This was not changed.

Hold margin
-----------

The margin was kept at 15 ps. The slow corner never sets it. After the
repair its worst hold is +26.3 ps (before) and +30.7 ps (after), and after
routing +21.5 ps and +29.1 ps, so the buffers are sized by FF. At FF the
drift to the extracted final timing reaches 15.0 ps at single ends from the
global route estimate and 16.6 ps from the placement estimate, which the
repair at global route takes up.

=========== ========================================== ========= =========== ==============
build       drift at FF of the ends under 30 ps        scan hops port inputs register D and
                                                                             macro pins
=========== ========================================== ========= =========== ==============
release 1.0 global route estimate to extracted, worst  -14.0 ps  -11.8 ps    -6.5 ps
release 1.0 the same, lost by 1% of the ends           3.1 ps    8.6 ps      4.1 ps
release 1.0 placement estimate to extracted, worst     -10.5 ps  -8.3 ps     -4.0 ps
before      global route estimate to extracted, worst  -15.0 ps  -6.2 ps     -8.9 ps
before      the same, lost by 1% of the ends           3.2 ps    4.8 ps      6.8 ps
before      placement estimate to extracted, worst     -16.6 ps  -12.8 ps    -9.7 ps
after       global route estimate to extracted, worst  -12.3 ps  -3.2 ps     -6.7 ps
after       the same, lost by 1% of the ends           2.6 ps    2.7 ps      3.7 ps
after       placement estimate to extracted, worst     -11.0 ps  -9.7 ps     -5.7 ps
=========== ========================================== ========= =========== ==============

A 10 ps margin, as in the lane, would leave an end that was repaired to it
and drifts the most at -5.0 ps (before) or -2.3 ps (after). With 15 ps the
final worst hold at FF is +9.6 ps and +11.3 ps. The scan hops on one leaf
net therefore get their buffer through the margin (231 of the after build's
669), and that cause is stated here rather than changed.

Scan enable tree
----------------

The stitched tree drives the 3,835 scan enable pins of the top's registers
through three levels of buffers in both builds, and it still does after the
clock tree. The repair after the tree takes it apart and chains its buffers,
up to 14 in series in the before build and 12 in the after build, which
routing keeps. No hold endpoint lies on it and no hold buffer was put on it,
because ``scan_en`` is held constant by case analysis in both modes (0 in
function, 1 in shift), so neither mode times it. It is not a hold class and
was left unchanged.

Change
------

``flow/common/scan_reorder.tcl`` orders each chain by the tree as described
under Scan hops. It refuses an order whose length differs from the chain's, and
was seen to fail on a chain of one register.
``flow/common/clock_tree.tcl`` reads the constraints over the built tree and
estimates placement parasitics before it orders the chains, because the
order needs the propagated clock arrivals. The reference register is still
picked before the parasitics, as in every later stage.

The kit's hold buffers (``HB1xp67`` to ``HB4xp67``) stay on the don't-use
list with the other fractional drive strengths. Both hold repairs
(``flow/common/clock_repair.tcl`` and ``flow/common/global_route.tcl``)
release the cells named by ``hold_cells`` in each level's settings just
before repairing hold and put them back after it. The margins stay at 15 ps
for the top and 10 ps for the lane.

Release 1.1
-----------

Release 1.1 (commit cce7ac9, built by one ``make signoff``) took three
changes after the after build: the lane's banks stand 4 um from its west
edge, the lane's stacks have straps of their own, and the top's placement
density went to 0.50 and back to 0.60 (*Lane floorplan with the node buffer
in two banks*, *Top around the two-bank lanes*). The top's own scripts,
settings and constraints are therefore those of the after build. The top was
synthesized again against the new lane views, so its netlist and clock tree
changed once more. Its flow reports give:

=========================================== =========== ===========
figure                                      top         lane
=========================================== =========== ===========
hold buffers, repair after the tree         749         275
hold buffers, final                         987         282
final hold FF (ps)                          +10.4       +8.6
final hold SS (ps)                          +22.0       +28.6
=========================================== =========== ===========

Classes
~~~~~~~

The classes were sorted on the release's own databases with the method
above, in sessions of 4 threads
(``make -f runs/hold/hold.mk BUILD=<build> THREADS=4 top-hold-classes``).
The table is generated by ``runs/hold/top_classes.py`` from those sessions.
At the clock tree stage they give the release's summary again (-29.8 ps at
FF and -42.4 ps at SS). All figures in this section are from release 1.1,
commit cce7ac9.

=========================== ========= ======== ======== ============ ============
class                       endpoints FF (ps)  SS (ps)  buffers,     buffers,
                                                        tree repair  global route
=========================== ========= ======== ======== ============ ============
response inputs             257       -29.8    -31.7    470          96
scan hops (SI)              168       +3.9     over 15  197          86
scan hops between leaf nets 43        +3.9     over 15  54           9
scan hops on one leaf net   125       +13.0    over 15  143          77
register to register (D)    99        +0.4     over 15  67           34
scan inputs                 3         -27.4    -42.4    5            0
APB inputs                  6         +9.8     over 15  4            9
lane pins                   0         over 15  over 15  0            0
macro pins                  13        +6.2     over 15  6            0
request ready               0         over 15  over 15  0            1
interaction-list outputs    0         over 15  over 15  0            12
total                       546                         749          238
below 0 ps                  259
HB cells                                                748          238
BUF cells                                               1            0
=========================== ========= ======== ======== ============ ============

The one plain buffer of the repair after the tree (a ``BUFx2`` on the
response end ``u_rsp.flit_data[213]``) was resized to ``HB2xp67`` at global
route. The top ends with 524 ``HB1xp67``, 204 ``HB2xp67``, 211 ``HB3xp67``
and 48 ``HB4xp67``, and no plain buffer. Their area is 68.8 um2, against
49.9 um2 in the after build.

Against the after build
~~~~~~~~~~~~~~~~~~~~~~~

Buffers are given as the final count of each class (repair after the tree
plus repair at global route).

=========================== ========= ========= ======= ======= ======
class                       endpoints endpoints buffers buffers change
                            after     1.1       after   1.1
=========================== ========= ========= ======= ======= ======
response inputs             257       257       295     566     +271
scan hops between leaf nets 36        43        56      63      +7
scan hops on one leaf net   178       125       231     220     -11
register to register (D)    1         99        6       101     +95
scan inputs                 3         3         3       5       +2
APB inputs                  10        6         14      13      -1
lane pins                   7         0         25      0       -25
macro pins                  0         13        0       6       +6
request ready               0         0         0       1       +1
interaction-list outputs    0         0         39      12      -27
total                       492       546       669     987     +318
=========================== ========= ========= ======= ======= ======

The response inputs account for 271 of the 318 added buffers and the
register to register class for 95. The causes read from the reports follow.

*Only the lane changed.* Between the after build (commit 594162e) and
commit cce7ac9 the flow changed in the lane's macro placement, the lane's
grid and the lane's settings, and the top's density returned to 0.60. The
new lane views led to a new synthesized top of 12,490 cells instead of
13,294, with the same 3,835 registers. Its clock tree has 230 buffers (186
leaf buffers) instead of 189 (156), with latencies of 146.0 to 346.7 ps
instead of 156.6 to 353.3 ps (clock tree log).

*The lane views' latency.* The views' minimum clock tree path rose from
62.9 to 71.3 ps at FF and from 102.9 to 116.1 ps at SS (first entry of the
rise table), while the maximum stayed (103.6 and 103.9 ps at FF, 169.4 and
166.8 ps at SS). The lane pins class, which in the after build held 7
endpoints at +9.1 ps at FF and took 25 buffers, now has its worst end at
+15.0 ps and takes none. Whether this comes from the views or from the
top's new tree was not separated.

*The response inputs.* The class holds the same 257 endpoints, but each end
needs more delay. Read at the clock tree stage at FF, with placement
parasitics:

============================================== ========== ===========
figure at FF                                   after      release 1.1
============================================== ========== ===========
median slack of the response ends              -17.5 ps   -22.6 ps
median data delay, port to register            17.4 ps    17.7 ps
capture registers against the mean arrival     -2.1 ps    -1.2 ps
reference register against the mean arrival    +5.0 ps    -1.3 ps
response ends under -20 ps                     15 of 258  209 of 258
============================================== ========== ===========

The reference register is ``u_csr.counters[495]`` in the after build and
``u_unpack.record_data[0]`` (behind the unpacker's record clock gate) in the
release. Both lie within 0.4 ps of the mean arrival without parasitics, which
is when the flow picks them. With placement parasitics the after build's
pick lies 5.0 ps late, and the release's 1.3 ps early (6.6 and -3.4 ps at
SS). A late reference delays the port data, so the after build's response
ends gained about 6 ps of hold that the release's did not. One ``HB4xp67``
gives 35.1 ps at FF on these ends (release path of ``flit_data[213]`` after
the repair), which covers an end at -20 ps. In the after build 219 ends took
one cell and 38 took two. In the release 13 took one, 179 took two and 65
took three, and fewer of them are ``HB4xp67`` (48 against 224).

The repair at global route put 96 buffers on the response ends, against 7
in the after build. On the global route database the global route estimate
takes a median of 4.2 ps (worst 8.8 ps) from these ends at FF compared with
the placement estimate, against 0.9 ps (5.5 ps) in the after build. At
``flit_data[213]`` the reference clock arrives 15.2 ps later and the capture
clock 19.2 ps later, because the estimate makes the clock wires longer and
the 5% derates act on more delay (19.7 ps instead of 17.8 ps on the shared
trunk down to ``clkbuf_5_2__f_clk``). Why the release's ends drift further
than the trial's was not established.

*Register to register.* The 99 ends are the unpacker's records into the
cache fill entries (57), the response registers into the descriptor buffer
(21) and the crossbar's event registers into the cache's pending node and
count (21). These paths run between gated branches of the tree, as the
same class did on the before build's tree (55 ends), so the class follows
the tree. Its worst end is +0.4 ps at FF, and it takes 101 buffers.

*Smaller classes.* The scan hops under the margin fall from 214 to 168 and
their buffers from 287 to 283. After ordering, the chains have 278 hops
between leaf nets (242 in the after build). The macro pins (cache fill
entries into the data macros' write data, the sweep index into the tag
address) appear with 13 ends and 6 buffers. The interaction-list outputs
take 12 buffers at global route instead of 39. The scan inputs reach
-42.4 ps at SS (-13.3 ps in the after build) and take 5 buffers.

*Density.* The top's placement density is the after build's 0.60. The build
at 0.50 on the same netlist and lane views (row *top, density 0.50* of the
runs table) ended with 893 hold buffers, so placement alone moved the count
by 94 on one netlist.

The margin stays at 15 ps. The reference pick moved the response ends by
about 6 ps between two builds of one flow, which decides whether an end
fits one ``HB4xp67``. Picking it with the stage's parasitics would keep the
port budget at the mean arrival, as the plan gives it, and would make the
count steadier, but it would not cut the release's buffers, whose pick is
already 1.3 ps from the mean at FF. The release's count is the cost of the
response budget's hold side, which is locked. The same pick costs the lane
3.0 ps at sign-off (*Lane hold margin from global route to sign-off*).

Not checked
-----------

The sign-off command was not run for this record, on either build. The
top's two columns compare two netlists and two clock trees, so the chain
order's effect on the top cannot be separated from the tree's, and the
smaller classes (register to register, scan inputs, APB inputs, lane pins)
move with the tree. The lane's columns share one tree, but their buffer
counts mix the chain order and the hold cells, since no build has one
change without the other. The top's final setup at SS fell from +255.3 to
+205.8 ps, and the cause was not traced. The scan shift check of the final
netlists ran for the after build only, and the final netlists' equivalence
with the RTL was not checked. The drift figures come from one build of each
column. The lane's final hold at FF (+7.7 and +8.8 ps) lies under its 10 ps
margin. Release 1.1's is followed to sign-off in *Lane hold margin from
global route to sign-off*. For release 1.1, the part of the top's new tree
that comes from the lane views' latency rather than from the new netlist was
not separated, and no build isolates the lane's two changes from each other.
The response class, the scan hops on one leaf net and the buffers on the
interaction-list outputs keep their buffers, with their causes stated above.
