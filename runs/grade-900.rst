900 MHz grade
=============

The 900 MHz grade of the tile: the same RTL (frozen at e590d63), outlines,
macro places and pins in both revisions, closed at 1,111 ps at SS, 0.63 V,
100 C, with hold met at FF. This record holds the readings that set the
plan, the trials that decided the settings and the first whole pass of the
grade. The grade's clean runs, and release 1.2's with them, are in *make
signoff of release 1.3 candidate 0df4599* (the tops failed one slew item)
and *make signoff of release 1.3 at commit 43bc853* (all four
configurations at SIGNOFF PASS).

What was run
------------

* Release 1.2 at 1,111 ps: release 1.2's final databases (its clean build of
  commit acdb07c) timed under the grade's functional constraints with
  ``make -f runs/grade/grade.mk BUILD=<release 1.2 build> THREADS=2
  grade-retime``. The project's own script (``runs/grade/retime.tcl``) reads
  the database, its SPEF and then the constraints, one corner a session,
  and gives the worst slack of each path class: setup at SS and hold at FF.
  It is the router's timer, not the sign-off.
* Synthesis trials of the lane at 1,111 ps, read at the synthesis estimate.
* Layout trials of the lane and the top in a build of the grade
  (``make GRADE=900``), read at placement, global route and the final
  database (the flow's summaries in ``reports/``).
* The first whole pass of the grade, with the scripts of commit b52852a:
  the four sign-off runs (the lane's on the lane built just before that
  commit, which came out of it unchanged: its revision, a byte copy of the
  rebuilt lane, gave the same figures), the own checks of both revisions,
  and the same readings on the grade's final databases. The four sign-off
  runs passed every check but ``record``, which had no row of the grade
  yet, and ``levels`` at the two tops, which follow the lanes' verdicts.
  Their figures are the grade's rows of ``runs/signoff.csv``. The top's
  sign-off and the lane revision's ran side by side (16 GB at most).

Release 1.2 at 1,111 ps
-----------------------

====================== ====== ============ =========== ============================================================
class                  level  setup (ps)   endpoints   worst path
====================== ====== ============ =========== ============================================================
distance adders        lane   -58.6        832         ``u_group.operand[352]`` to ``units[7].u_otu.distance[12]``
other                  lane   +46.0        8,587       ``u_walker.token_slot[4]`` to ``u_ctrl.slot_free[1]``
response to unpacker   top    +47.6        362         ``u_rsp.flit_valid`` to ``u_unpack.record_data[15]``
fill to crossbar       top    +81.0        512         ``u_cache.fill_head[1]`` to ``u_xbar...fill_data[45]``
``req_ready``          top    +85.3        101         ``req_ready`` to ``u_req.slot_state[0]``
response inputs        top    +321.8       258         ``rsp_valid`` to the flit gate (500 ps budget)
response inputs        rev.   +141.8       258         the same, at the revision's 680 ps
interaction lists out  top    +350.1       492         ``u_lane2/il_data[57]`` to ``il2_data[57]`` (500 ps)
interaction lists out  rev.   +225.1       492         the same, at the revision's 625 ps
requests out           top    +240.6       65          ``u_req.req_data[50]`` to ``req_data[50]`` (600 ps)
other                  top    +106.4       8,382       ``u_cache.pending_node[22]`` to a miss entry's gate
====================== ====== ============ =========== ============================================================

Hold at FF: lane +7.1 ps (``fill_data[44]`` to ``u_fill.word_data[44]``),
top +10.4 ps. Only the lane's distance adders miss. At 1,250 ps synthesis
had met its estimate with each unit's 16-bit distance subtraction built for
area, ending at about 964 ps of its estimate, and each 22-bit sum of 18
terms built for area, ending at about 993 ps; in the layout those became
ripple chains of 16 ``FAx1`` cells, about 560 ps of the path.

Synthesis trials (lane)
-----------------------

Synthesis builds the carry network of each adder from the time that the
adder has; no option names a form. Each trial ran at 1,111 ps on the same
RTL; the estimate is synthesis's own, before layout.

===== ======================= ============= ======= ========== ========== =============
trial libraries               aim of period cells   area (um2) SLVT cells estimate slack
===== ======================= ============= ======= ========== ========== =============
1.2   LVT (at 1,250 ps)       100%          15,353  4,035.4    0          +3 ps
A     LVT                     100%          15,960  4,092.2    0          +2 ps
B     LVT and SLVT            100%          15,705  4,060.0    637        +3 ps
C     LVT                     90%           16,687  4,143.9    0          +95 ps
D     LVT and SLVT            90%           16,124  4,095.4    1,444      +112 ps
===== ======================= ============= ======= ========== ========== =============

At 100% of the period synthesis builds for the period alone, and A and B
keep most of the ripple chains, with 2 to 3 ps of estimate to spare. At an
aim of 90% (1,000 ps) it builds each unit's distance subtraction with a
parallel carry, shared between the two operands' orders (ending at 646 ps of
its estimate against 964 ps), and each 22-bit sum of 18 terms for delay
(ending at 820 ps against 993 ps);
``FAx1`` cells fall from 1,807 to 1,531, and carry cells (``MAJ``) rise from
22 to 97. With both flavours (D) the late cones are built in SLVT (9.0% of
the cells) and the netlist is smaller than with LVT alone (C). D was taken:
``SYNTH_PERIOD_SHARE = 0.9`` and both flavours' Liberty in
``grade/900/grade.mk``. The top's synthesis with the same choices met its
estimate with 115 ps to spare (12,591 cells, 205 SLVT).

Layout trials
-------------

================================== ===== ============= ======== ========= ======== ====================== =========================================
run                                level stage         WNS (ps) hold (ps) overflow SLVT                   decided
================================== ===== ============= ======== ========= ======== ====================== =========================================
D, outline from 53.0%              lane  global route  +61.1    +10.0     6        483 (2.7%)             the die grew to 128.41 x 63.99 um:
                                                                                                          fix the core at release 1.2's
D, release outline (53.8%)         lane  global route  +49.7    +10.0     --       871 (4.9%)             routed
D, release outline                 lane  final         +54.8    +6.7      --       871 (4.9%)             kept
crossings bounded at 1,250 ps      top   final         +85.5    +10.7     9        279 (1.5%)             the top's limit bounds crossings by
                                                                                                          1,111 ps: bound them by the grade's
                                                                                                          period in both modes
crossings bounded at 1,111 ps      top   final         +118.7   +13.0     --       266 (1.5%)             its pins moved: place them as release 1.2's
release pins (pin files)           lane  final         +33.1    +4.4      --       163 (0.9%)             hold too thin for the 10 ps loss to
                                                                                                          sign-off: repair the lane to 15 ps
release pins, lane hold to 15 ps   lane  final         +36.8    +10.2     --       141 (0.8%)             kept (1,131 hold buffers against 355)
release pins                       top   final         +100.9   +11.5     --       265 (1.5%)             kept
================================== ===== ============= ======== ========= ======== ====================== =========================================

The lane's placed netlist carried 2,098 SLVT cells (12.2%); the timing
repair after the clock tree returned those with slack to LVT, which left
871 (4.9%) at the final database. The first top was signed off before the
crossings were bounded again; besides the ``sdc`` bound, its placement
check failed on ``lane_reset_n[3]``, which the detailed placer had left
in the strip where the request registers' region (x 1.1 to 69.1 um, y 1.1
to 25.1 um) overlaps lane 3's register region (x 57.1 to 69.1 um, y 18.8
to 82.5 um). The later tops have no cell in that strip, and the sign-off's
placement check passes on them. The overlap stands in both grades' floorplan and is
listed as a weakness.

The grade's boundary
--------------------

The pin placer follows the netlist, and on the grade's netlist it moved 279
of the lane's 322 pins and 871 of the top's 956 against release 1.2, and the
revision's script, which centres the request pins on their buffers, put the
revised request pins at x 1.92 to 26.90 um against release 1.2's 8.08 to
33.04 um. So the first whole pass below would not have dropped into the
same chip floorplan. The grade now places every pin from a pin file
(``grade/900/pins/``, written by ``grade/pins.py`` from release 1.2's
routed lane and top, and read by ``flow/common/pin_file.tcl`` in the pins
stage), and its revision starts the request pins at release 1.2's x =
8.076 um (``request_pin_first_x``). Every pin of the grade's lane, top and
revised top then equals release 1.2's in name, layer, box and status
(compared in the final DEFs). The fixed pins cost the lane 18 ps of setup in
the flow's timing and left its hold at +4.4 ps, so the grade's lane repairs
hold to 15 ps (1,131 hold buffers, 62.1% final utilization).

The scan-enable tree of the top
-------------------------------

The first clean run of the grade (*make signoff of release 1.3 candidate
0df4599*) failed the top and the revised top on one electrical item: the
scan enable of ``u_req.req_data[48]`` slewed 354.7 ps at SS against the
320 ps limit, in both modes. Its leaf buffer ``scan_en_tree_0_113``, at
x 54.6 um, y 262.2 um, drove 24 flops from y 24.3 to 308.1 um over 360 um
of wire: the tree groups the flops 24 at a time along 10 um columns, and
the grade's column at x 30 to 40 um holds few flops over the whole height.
The flow's own timing had not flagged it. The grade now ends a leaf group
also at a half perimeter of 60 um (``scan_enable_span`` at the top; the
lane, which passed, is unchanged byte for byte). The top's tree then has
166 leaf buffers against 163, and the rebuilt top and revised top pass the
sign-off's electrical, slack, routing, placement, size, parasitics,
exceptions, constrained and power checks (``--only`` runs, which wrote the
tops' rows of ``runs/signoff.csv``): setup +150.8 ps (revised top +142.4 ps), hold +6.9 ps at FF, power 159.9 mW with the lanes. The clean run of the grade on commit 43bc853
(*make signoff of release 1.3 at commit 43bc853*) then gave SIGNOFF PASS at
both tops with the same figures; the top's worst scan-enable slew is
169.1 ps.

Port buffers beside their pins
------------------------------

``port_buffers_in_regions`` in ``grade/900/settings.tcl`` adds each port
buffer to the group of the region under its pin at the repair after
placement (130 in the lane, 409 at the top). The request port buffers
(``make GRADE=900 eco-request-report`` with ``REQUEST_REPORT_DB`` on the
base top):

=============================== ============================= =============================
build                           buffer to pin, mean           buffer to pin, largest
=============================== ============================= =============================
release 1.2, base               29.65 um                      32.25 um
grade, base, pin placer's pins  4.98 um                       15.34 um
grade, base, release pins       2.69 um                       6.00 um
grade, revision, release pins   1.31 um                       1.49 um
=============================== ============================= =============================

Before and after at 1,111 ps
----------------------------

The same readings on the grade's final databases (release 1.2's pins, the
lane's hold repaired to 15 ps, the top's scan-enable leaves bounded), with
the sign-off's timing of those layouts from the grade's clean run (*make
signoff of release 1.3 at commit 43bc853*), which repeated the lane's
figures of the candidate run and the tops' of the ``--only`` runs on the
rebuilt tops of commit c8cbe14.

====================== ====== ====================== ====================== ======================
class                  level  release 1.2 at 1,111   grade (flow timing)    grade (sign-off)
====================== ====== ====================== ====================== ======================
distance adders        lane   -58.6 ps               +36.8 ps               lane setup +43.8 ps
other                  lane   +46.0 ps               +129.4 ps
hold at FF             lane   +7.1 ps                +8.7 ps                +7.2 ps
response to unpacker   top    +47.6 ps               +147.3 ps              top setup +150.8 ps
fill to crossbar       top    +81.0 ps               +149.5 ps
``req_ready``          top    +85.3 ps               +146.4 ps
response inputs, 680   rev.   +141.8 ps              +143.7 ps              revised top +142.4 ps
lists out, 500         top    +350.1 ps              +348.8 ps
lists out, 625         rev.   +225.1 ps              +223.7 ps
requests out           top    +240.6 ps              +232.6 ps
requests out           rev.   +232.5 ps              +241.3 ps
other                  top    +106.4 ps              +146.3 ps
hold at FF             top    +10.4 ps               +6.6 ps                +6.9 ps
====================== ====== ====================== ====================== ======================

The lane's worst path is now ``u_nodebuf.center_second[32]`` to
``units[6].u_otu.distance[24]`` in the flow's timing, the node buffer's
read into a distance adder; the revised top's worst is its response input
at 680 ps. The top's worst hold is the response input ``rsp_valid`` at its
0 ps hold budget.

First whole pass: sign-off figures
----------------------------------

These layouts had the pin placer's pins, and were replaced (*The grade's
boundary*); their figures stand for the settings' effect alone.

================================= ================== ================== ==================
figure                            lane               top                top, revision
================================= ================== ================== ==================
setup at SS (1,111 ps)            +61.0 ps           +136.5 ps          +136.5 ps
hold at FF                        +3.4 ps            +7.8 ps            +7.8 ps
shift setup (10 ns)               +5,445 ps          +367.3 ps
clock skew, latency               20.8, 168.3 ps     28.4, 307.8 ps
power (workload, TT)              27.19 mW           159.5 mW
static drop VDD, VSS              0.64%, 0.53%       0.87%, 0.54%
cells (sign-off count)            16,111             12,540
standard cell area                3,111.9 um2        2,814.6 um2
================================= ================== ================== ==================

The lane's revision is a byte copy of the lane and gave the same figures.
The lane's power rises from 24.22 to 27.19 mW: 22.59 mW of it is the
macros', at the scaled limits and the SRAMs' own Liberty at the faster
clock. Own checks of both revisions passed: floorplan (lane utilization
53.8%), scan shift (4,489 and 21,791 flops), four-state, SLVT share (lane
4.9%, top 4.3%, tile 4.8% of the placed cells), flat timing of the tile at
1,111 ps (setup +54.8 ps, hold +6.9 ps at FF, skew 44.0 ps, insertion
342.3 ps), revision clocks (0.47 ps slow, 0.27 ps fast), disturbance (66 of
24,853 instances of the top) and pins.

Hold margin
-----------

The flow repairs hold to a margin of 10 ps, and the grade's lane to 15 ps.
At sign-off the lane keeps +7.2 ps at FF (release 1.2: +5.8 ps; the first
whole pass, repaired to 10 ps with the pin placer's pins: +3.4 ps), and the
rebuilt top +6.9 ps. The loss from the last repair to sign-off has the
causes that *Lane hold margin from global route to sign-off* traced:
extraction, and the port budget's reference register, which the flow and
the sign-off pick apart. Hold is met; the lane's 15 ps costs 1,131 hold
buffers against 355 at 10 ps, and the margins are listed as a weakness.

Mutants
-------

The grade runs the same RTL and the same locked benches, with the core
clock at 1.111 ns in the benches and ``pclk`` still at 10 ns. The lane
catches the same mutants as release 1.2 (28 of 30, 20 of 20). At the top,
control mutant 106 (``rtl/top/top_cache.sv:264``: ``u_cache.free_valid``
stuck at 0 as the condition of the release, in the logic of
``u_cache.held_table``) survives, where release 1.2 catches it by
``test=contention``: 29 of 30 and 19 of 20 caught, above the bars of 85% and
70%. Both clean runs show it: the 800 MHz run's last run of that mutant is
``test=contention``, which ends in "no progress for 5000 cycles"; the
grade's is ``test=workload``, which passes.

The project's probe (``make -f runs/grade/grade.mk PROBE_OUT=<folder>
grade-mutant-probe``, ``runs/grade/mutant_probe.py``) writes its own edits
of that statement and runs the locked bench's contention test on each, at
1.111 ns and at 1.25 ns. An edit of the whole statement, or of the whole
held table, is caught at both clocks, so the bench reaches the release at
1.111 ns too. Edits of one slot's bit, as the sign-off's one-bit mutants
are, show the cause: with seed 1, the contention run holds and releases
slots 1 to 4 and 6 at 1.25 ns but only slots 5 and 7 at 1.111 ns. By
reasoning, not traced, the faster core clock against the fixed ``pclk``
moves which slots find the table full. Seeds 2, 4 and 5 with seed 1 catch
every one-slot edit at both clocks:

========= ================================ ================================
slot      caught at 1.111 ns by seeds      caught at 1.25 ns by seeds
========= ================================ ================================
0         5                                2, 4
1         4                                1, 4
2         2, 5                             1, 2, 5
3         2, 4, 5                          1, 2, 4
4         2, 4                             1
5         1, 2, 4                          5
6         2, 5                             1, 2, 4, 5
7         1                                4, 5
========= ================================ ================================

The probe fails with seed 1 alone (six slots uncaught at 1.111 ns) and on
an edit of a comment (``grade-mutant-probe-bad``), and passes with no edit.
Repeating the sign-off's own run of mutant 106 (the ``.cmd`` beside its
log, with the test and seed changed) gives the same: seed 1 passes, seeds
2, 4 and 5 fail.

The design's own bench holds the twelve runs that the sign-off allows (the
design check fails at fifteen), so commit 6ae0df5 adds the three seeds as a
second bench of the same top in the top's sign-off configuration
(``[[extra_bench]]``, the locked bench's sources). The sign-off counts it
for coverage and mutants, but not at a release, where the design's own
bench alone binds; there the mutant still survives in the grade, and it is
listed.

The sign-off's function checks (``--only lock,design,bench,gatesim,coverage,mutants``,
``-j 6``) ran on commit 6ae0df5 with the grade's build of the release run
(*make signoff of release 1.3 at commit 43bc853*). At the grade's top and
revised top every one passed, and mutant 106 was caught, by
``wfe_top_tb.test=contention,seed=5`` at the top and ``seed=4`` at the
revised top: 29 of 30 of all mutants and 20 of 20 in control logic (the
sign-off's notes: 96.7% and 95.0% by the design's own bench alone). Coverage
is unchanged (99.7% of lines, 99.5% of branches), and the gate-level runs
pass on the synthesized and final netlists. The same checks
at ``-j 2`` on release 1.2's top and revised top (the 800 MHz build of that
release run) passed as well, unchanged: 29 of 30 and 20 of 20, mutant 106
caught by ``test=contention`` of the design's own bench. The whole sign-off
was not run again on that commit.
