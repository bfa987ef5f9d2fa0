Lane floorplan with the node buffer in two banks
================================================

Release 1.0's lane stood 2:1 at the height of its upright node buffer
(``fakeram_256x128``, 16.72 x 84 um), so it started at 28.3% utilization in
a 172.85 x 86.40 um die, against the specification's 53% and the outline
goal of at most 8,300 um2. Both R90 trials had failed at the lying macro's
pin face (*Lane floorplan trial: node buffer turned R90* and its second
attempt). This third attempt attacks the macro's height. The node buffer
keeps its 256 records of 128 bits but holds them in two ``fakeram_256x64``
banks (16.72 x 42 um), written and read together, one 64-bit half of each
record in each bank. The wrapper alone changed. The bench passed unchanged
at both levels, and the lane's synthesized and placed netlists were proved
equivalent to the RTL.

Floorplan
---------

The floorplan stage now sizes the core from the netlist's cell and macro
area at the setting ``utilization`` (53%) in a die twice as wide as it is
high: 2,536 um2 of cells and 1,541 um2 of macros give a core of 124.96 x
61.56 um (228 rows) and a die of 127.12 x 63.72 um, 8,100 um2.

Both banks stand upright at mid-height near the west edge, where the
records come in. ``u_bank_high`` is mirrored (MY) with its pins facing
east, and ``u_bank_low`` stands in R0 across a 10 um channel with its pins
facing west, so both pin faces look into the one channel, which the
address, enables and clock cross. The stacks keep their column in the middle
of the free area east of the banks, beside the walker.

Trials
------

Each trial ran the lane from the same synthesized netlist to GDS. The first
two compared the banks' faces. With both banks mirrored (the second bank's
pins facing the lane, the first bank's facing the second bank's back across
8 um), setup was better at placement and equal at global route, and the
hold repair needed 172 more buffers. The shared channel was kept, as the
plan gives it.

Three causes were then fixed one at a time, each judged at global route
before routing:

* The buffers of the fill pins that lie beside the west bank were pushed
  into the north-west corner, and their wires ran up the die margin past
  the bank's corner (overflow of 4 to 5 tracks there). The banks now stand
  4 um from the west edge, and the rows between hold those buffers.
* The hold repair changed for both levels (chains ordered along the clock
  tree, hold cells allowed in hold repair alone; see *Hold buffers of the top
  by class*).
* Each stack drew its current through the few vias where its M4 rails cross
  the core's M5 straps, every 5.4 um across a 6.08 um macro, and the own
  drop estimate put the lane's worst node there. Straps of their own every
  1.08 um over the stacks took it from 2.06% to 0.81%.

=============================== =========== =========== =========== =========== ===========
figure                          pins east   both MY     new hold    banks 4 um  stack
                                (a)         (b)         repair      from edge   straps
=============================== =========== =========== =========== =========== ===========
setup at placement (slow)       +78.1 ps    +103.5 ps   +78.1 ps    +39.7 ps    +39.7 ps
setup at global route           +55.8 ps    +55.8 ps    +46.0 ps    +70.4 ps    +70.6 ps
global route overflow (tracks)  4           3           5           2           3
setup, routed (flow)            +56.8 ps    +68.0 ps    +54.2 ps    +81.0 ps    +80.4 ps
hold, routed (fast)             +7.7 ps     +8.0 ps     +8.8 ps     +8.6 ps     +8.6 ps
hold buffers                    634         806         349         285         282
router violations               0           0           0           0           0
=============================== =========== =========== =========== =========== ===========

The last column is the layout that went on. Its remaining overflow lies at
the foot of ``u_bank_low``'s pin face in the channel, and the router left
no violation.

Result
------

The table compares release 1.0's lane with this one. Flow figures come from
each build's own reports, sign-off figures from *make signoff of the base at
commit d57a2be* and *make signoff of release 1.1 at commit cce7ac9*.

=================================== ======================= =======================
figure                              release 1.0             two banks
=================================== ======================= =======================
die (um)                            172.85 x 86.40          127.12 x 63.72
die area (um2)                      14,934.6                8,100.1
starting utilization                28.3%                   53.0%
cells (sign-off count)              15,330                  15,340
placed cells, final                 17,394                  17,126
setup at placement (slow)           +90.8 ps                +39.7 ps
setup, routed (flow)                +78.7 ps                +80.4 ps
hold, routed (fast / slow, flow)    +7.5 / +26.6 ps         +8.6 / +28.6 ps
setup at SS (sign-off)              +88.0 ps                +89.7 ps
hold at FF (sign-off)               +7.5 ps                 +5.8 ps
hold buffers                        773                     282
global route overflow (tracks)      1                       3
router violations                   0                       0
wire length, routed                 128,354 um              135,680 um
static drop, worst rail             1.10% (sign-off)        not run (own 0.88%)
static drop, own check              1.84%                   0.88%
=================================== ======================= =======================

The worst placed path of the new lane runs inside an opening-test unit
(``units[*].u_otu.distance`` into ``sum``), not through the banks. The
visit loop keeps its 7 cycles and the response path its 10 (bench figures
``bench_visit_cycles`` and ``bench_flit_to_il_cycles``).

Static drop
-----------

The sign-off's power and drop cannot run on this lane. The locked lane
limits still give ``fakeram_256x128`` 6 mW, and the sign-off computes power
only when every macro so named is in the layout. Both items stand in the
pending list. The project's own estimate (``make check-ir-lane``; checks,
Static drop) reads the sign-off's instance powers for the workload and adds
4 mW a bank and 1.5 mW a stack. It draws each macro's current at one node,
so it reads high: on release 1.0's lane, which the sign-off put at 1.10%, it
gives 1.84%.

Not checked
-----------

The congestion heat map was not drawn (no display), so the overflow was
read from the router's congestion report. The bank arrangement with both
pin faces east was not routed again after the later fixes.
