Skid-slice ECO of release 1.4
=============================

Release 1.4 adds a skid register to the request port as an ECO on release
1.3's routed base top of each grade (implementation plan, *Release 1.4
change*). ``make skid-top`` runs it from release 1.3's routed top in
``build/wfe_top`` (or ``build/900/wfe_top``) into ``build/skid/wfe_top``:
the netlist patch on the synthesized netlist and as edits of the routed
database, the stage ``eco/skid/skid.tcl`` (``8_3_repair``, which also writes
the placed database ``8_2_place``), then the base flow's detailed routing,
fill and final stages. The figures below come from the runs of 24 December
on the release's tree, with 8 threads, unless a line names the clean run
(*make signoff of release 1.4 at commit 5ed3f9a*), which reproduced them;
the power rows are the clean run's, which took the new bench's activity.

Clock allotment
---------------

The first runs measured each leaf over the output register with all 33 new
flops on it, shared the flops in inverse proportion, and then moved one
flop at a time from the worst leaf to the best. The changes do not add up
linearly, and the best share left no margin under 5 ps::

    clock: clknet_leaf_15_clk (clkbuf_leaf_15_clk) moves by 15.27 ps with all 33 new flops, 0.463 ps a sink
    clock: clknet_leaf_16_clk (clkbuf_leaf_16_clk) moves by 15.98 ps with all 33 new flops, 0.484 ps a sink
    clock: clknet_leaf_17_clk (clkbuf_leaf_17_clk) moves by 28.83 ps with all 33 new flops, 0.874 ps a sink
    clock: clknet_leaf_14_clk (clkbuf_leaf_14_clk) moves by 11.40 ps with all 33 new flops, 0.345 ps a sink
    clock: no leaf has room, the smallest change being 4.55 ps and the largest 5.01 ps

The grade's best share left 4.44 to 6.53 ps. The new flops therefore take
one new leaf buffer under the parent of the output register's leaves,
beside the sibling nearest them. A ``BUFx12f`` placed at the new flops'
centre moved its siblings by up to 4.35 ps, since the parent's wire grew by
6.6 um and the buffer's input is large; a ``BUFx8`` beside the sibling moved
them by 1.85 ps (800 MHz) and 1.65 ps (grade).

An earlier measurement read 170 to 180 ps for every leaf. The patch hangs
the new flops on the clock port's net, so the base's arrivals had been read
with 33 extra loads on the root; the stage now takes them off first.

Pulse registers
---------------

The first full build moved the pulse registers 80 um south on their old
leaves. The project's ECO clock check then failed at both grades: the pulse
registers arrived 27.5 ps (800 MHz) and up to 60.5 ps (grade) later, and
the other flops on those leaves up to 8.2 and 15.8 ps later. The stage now
takes the pulse registers off their old leaves and gives each the leaf
within reach of its new place whose arrival is nearest its base arrival,
also trying the new leaf buffer at six sizes::

    clock: u_req.fetch_pulse$_SDFF_PP0_ takes clknet_leaf_14_clk, where it arrives -0.75 ps at slow, +0.85 ps at fast against its base arrival and the other flops move by 0.38 ps
    clock: u_req.fetch_pulse$_SDFF_PP0_ takes clknet_leaf_73_clk, where it arrives +6.83 ps at slow, +8.11 ps at fast against its base arrival and the other flops move by 0.97 ps
    clock: u_req.group_pulse$_SDFF_PP0_ takes clknet_leaf_73_clk, where it arrives +2.92 ps at slow, +9.23 ps at fast against its base arrival and the other flops move by 1.01 ps

The first line is at 800 MHz, the others in the grade. Three attempts in
the grade found nothing within 5 ps: leaves within 40 um, leaves within 80
um, and the new leaf buffer as ``BUFx4`` to ``BUFx16f`` (10.65 ps at best).
The pulse registers' old leaves lie on northern branches of the tree, which
arrive earlier at FF than any branch over the request port. Their own
arrivals are listed by the check, not judged, since every path of theirs is
timed and repaired anew; that stands as a weakness of the grade.

req_ready's slack
-----------------

The first complete layouts left ``req_ready`` worse than in release 1.3,
+187.7 ps at 800 MHz (from +224.3) and +87.1 ps in the grade (from
+146.4), in the project's timing of the final databases. The grade's path
shows why::

    19.9  934.7 v input5104/Y (BUFx6f_ASAP7_75t_SL)
    60.5  995.2 v hold7270/Y (HB3xp67_ASAP7_75t_L)
    34.0 1029.3 v hold7271/Y (BUFx2_ASAP7_75t_L)
    23.2 1052.5 ^ u_req.eco_hold_cell/Y (NOR2x2_ASAP7_75t_L)
    30.3 1082.8 v u_req.eco_take_skid_cell/Y (NOR3x1_ASAP7_75t_SL)
    45.2 1128.0 v load_slew7240/Y (BUFx3_ASAP7_75t_L)
    43.7 1171.7 v load_slew7241/Y (BUFx3_ASAP7_75t_L)
    61.4 1233.1 v u_req.eco_valid_next_cell/Y (AO222x2_ASAP7_75t_L)

The hold repair had put 95 ps of delay on ``req_ready``'s trunk for the
short paths to ``skid_valid`` and the pulse registers, and the select net
of 33 loads ran through two buffers in series. The stage now puts one
``HB2xp67`` in front of each of those three ``D`` pins before the hold
repair, and repairs setup on the ECO's nets to 200 ps of slack. The request
port report (``make skid-request-report``, slow corner, worst setup):

=============== ============= ============ ============ ============
top             ``req_ready`` release 1.3  request      release 1.3
                (ECO)                      outputs      outputs
=============== ============= ============ ============ ============
800 MHz base    +305.5 ps     +224.3 ps    +373.4 ps    +379.6 ps
900 MHz base    +163.3 ps     +146.4 ps    +218.1 ps    +232.6 ps
=============== ============= ============ ============ ============

The request outputs lose 6 and 15 ps because each output register flop
now also drives its feedback inverter.

Before and after
----------------

Release 1.3's figures are those of *make signoff of release 1.3 at commit
43bc853*. Instances are counted by name against release 1.3's routed top by
the sign-off's ``frozen`` check, taps included and fill left out (24,914
instances at 800 MHz, 24,769 in the grade). The arrival change is that of
the project's ECO clock check, on the placed database and on the final one.

=================================== ==================== ==================== ==================== ====================
figure                              800 MHz, release 1.3 800 MHz, ECO         900 MHz, release 1.3 900 MHz, ECO
=================================== ==================== ==================== ==================== ====================
instances added                                          282                                       308
instances removed                                        6                                         8
instances resized                                        1                                         2
instances moved                                          2                                         2
share of the top's instances                             1.17%                                     1.29%
nets rerouted                                            396                                       467
``req_ready`` endpoints             102                  36                   102                  36
farthest endpoint from the pin      180.0 um             37.1 um              174.7 um             36.2 um
``req_ready`` worst setup slack     +224.3 ps            +305.5 ps            +146.4 ps            +163.3 ps
request outputs' worst setup slack  +379.6 ps            +373.4 ps            +232.6 ps            +218.1 ps
worst setup (sign-off)              +194.7 ps            +194.7 ps            +150.8 ps            +154.5 ps
worst hold (sign-off)               +9.2 ps              +9.2 ps              +6.9 ps              +7.3 ps
largest arrival change, existing    --                   2.52 ps placed,      --                   2.67 ps placed,
flop (SS, FF)                                            3.50 ps final                             2.51 ps final
scan chains 1 to 3 (flops)          1,258 / 1,258 /      1,269 / 1,268 /      1,258 / 1,258 /      1,275 / 1,274 /
                                    1,256                1,268                1,256                1,256
logic cells (sign-off)              12,476               12,647               12,518               12,689
placed cells (sign-off)             17,905               18,181               17,760               18,060
power, workload at TT (sign-off)    142.06 mW            141.73 mW            159.89 mW            159.58 mW
=================================== ==================== ==================== ==================== ====================

The revisions, made from each new base by the unchanged revision script,
differ from it as release 1.3's did from its base: 66 request port buffers
moved and 136 nets rerouted, nothing added (sign-off ``frozen`` of
``wfe_top_eco``).

Not done
--------

* The pulse registers' own clock arrivals in the grade move by up to
  14.95 ps at SS on the placed database (the project's check), against 5 ps
  for the other flops.
* The ECO's own arrival estimates and the check's differ by up to 12 ps for
  the grade's ``group_pulse`` (2.92 ps at SS in the stage, 14.95 ps in the
  check); the stage's are taken with both corners loaded in one session,
  the check's with one corner a session, and the check's stand.
* No second ECO on top of this one was tried.
