make signoff of release 1.2 at commit acdb07c
=============================================

``make signoff SIGNOFF_JOBS=8`` ran once, as one command, on a clean clone
of commit acdb07c with an empty build folder. It synthesized both levels,
laid them out to GDS, wrote the lane's views one corner a session, ran the
whole sign-off of the lane and then of the top, the own checks, the flat
timing of the tile and the scan shift of the final netlists. It then made
the revision on the routed base, ran the whole sign-off of both levels
under the revision's configurations, the revision's own checks and its
flat timing, built the hand-off views of both revisions, and last wrote the
run's figures and pictures into ``runs/`` (``make records``). It took 5,522
seconds (92.0 minutes) on the wall clock and ended with exit status 0.

Verdicts::

    SIGNOFF PASS wfe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The pending list is empty. The lane's power and static drop, open in
release 1.1 because the lane limits of that time named a macro that the
lane does not hold, are judged by the sign-off under the corrected limits::

    PASS  power  24.22 mW on the run test=workload, mode func, corner TT
    PASS  ir     0.48543 % (at most 1.5), 3.4 mV at clkbuf_leaf_0_clk (51.138, 39.15)
                 0.45357 % (at most 1.5), 3.17 mV at clkbuf_leaf_0_clk (51.138, 39.42)

The top takes each lane's power from the lane's own run, and its
``levels`` check reads the lane's passing run::

    PASS  power  142.1 mW on the run test=workload, mode func, corner TT
            note: each wfe_lane counts with the 24.22 mW of its own run
    PASS  ir     0.77257 % (at most 1.5), 5.41 mV at u_lane0 (132.642, 259.517)
                 0.479 % (at most 1.5), 3.35 mV at u_lane0 (132.642, 259.133)
    PASS  levels build/signoff/wfe_lane/report.json says PASS

The sign-off ran without ``--record``, so each run's ``record`` check
compared its main figures with the ``runs/signoff.csv`` of the commit and
passed at all four configurations. ``make records`` then wrote the file
again from the runs. Two rows changed, both of the revised top and both
within the check's 2%: its power (141.986 to 142.061 mW, the lanes now at
their own 24.219 mW) and its wire length (278,896 to 278,707 um, the request
port buffers beside their pins). The three pictures were drawn again and
came out unchanged.

Figures beside release 1.1
--------------------------

The base's layouts are the same as release 1.1's (the flow and the RTL did
not change), so its figures repeat. The revision changed in its request
port buffers alone (*Request port buffers beside their pins*).

============================================ ====================== ====================== ======================
figure                                       lane, 1.1 / 1.2        top base, 1.1 / 1.2    top revision, 1.1 / 1.2
============================================ ====================== ====================== ======================
verdict                                      OPEN / PASS            OPEN / PASS            OPEN / PASS
setup at SS (func)                           +89.7 / +89.7 ps       +194.7 / +194.7 ps     +194.7 / +194.7 ps
hold at FF (func)                            +5.8 / +5.8 ps         +9.2 / +9.2 ps         +9.2 / +9.2 ps
setup at SS (shift)                          +5,424.6 / +5,424.6 ps +447.3 / +447.3 ps     +447.3 / +447.3 ps
clock skew, latency                          26.2, 172.6 ps         33.3, 317.7 ps         33.3, 317.7 ps
power (workload, TT)                         not run / 24.22 mW     142.0 / 142.1 mW       142.0 / 142.1 mW
static drop, worst rail                      not run / 0.49%        0.77% / 0.77%          0.77% / 0.77%
DRC (judged windows), router violations      0 (36 of 91), 0        0 (135 of 672), 0      0 (135 of 672), 0
coverage, lines and branches                 99.4%, 98.9%           99.7%, 99.5%           99.7%, 99.5%
mutants, all and control                     28 of 30, 20 of 20     29 of 30, 20 of 20     29 of 30, 20 of 20
logic cells, placed cells                    15,340, 17,126         12,476, 17,905         12,476, 17,905
wire length                                  135,681 um             278,990 um             278,896 / 278,707 um
request port buffers from their pins (max)                                                 38.84 / 1.49 um
============================================ ====================== ====================== ======================

Release 1.1's top counted each lane at a fixed 24.2 mW from the own drop
check. The lane's own run now gives 24.219 mW, so the top's power rose by
0.07 mW. The whole run took 92.0 minutes against release 1.1's 120.5. The
own static drop check has left the run, and the rest of the difference was
not traced.

Own checks
----------

Base::

    floorplan check of wfe_lane: PASS
    floorplan check of wfe_top: PASS
    lane_scan_shift: PASS, top_scan_shift: PASS (placed and final netlists)
    lane_xprop: PASS, top_xprop: PASS
    Vt mix of wfe_lane: PASS, Vt mix of wfe_top: PASS
    PASS tile_flat_setup_func_slow 80.4 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_flat_hold_func_fast 8.6 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_flat_setup_shift_slow 438.8 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_skew_func_slow clk 59.9 ps over 21728 flops of the top and 4 lanes (274.7 to 334.6)
    PASS tile_insertion_func_slow clk 358.4 ps
    flat timing of func_slow func_fast shift_slow shift_fast: PASS

Revision::

    PASS top_revision_clock_slow 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.27 ps, 0 over 5 ps
    PASS top_revision_clock_fast 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.17 ps, 0 over 5 ps
    PASS top_revision_disturbance added 0, removed 0, resized 0, moved 66: 66 of 24914 instances, 0.265% (limit 3%, 747.4)
    PASS lane_revision_disturbance added 0, removed 0, resized 0, moved 0: 0 of 18836 instances, 0.000% (limit 3%, 565.1)
    PASS top_revision_request_pins 66 request pins, x 8.064 to 33.048 um against the west third's 68.760 um of the 206.280 um die; 0 misplaced
    PASS top_revision_pins 890 other pins compared with the base, 0 differ; die unchanged
    PASS lane_revision_pins 322 pins compared with the base, 0 differ; die unchanged
    flat timing of func_slow func_fast shift_slow shift_fast: PASS (revision, with its constraints)

Hand-off
--------

Both manifests name the clean release commit::

    commit           acdb07c3cdb1282eefca77aca406d3fa0babd324
    PASS tree: clean checkout of commit acdb07c3cdb1282eefca77aca406d3fa0babd324
    port reading of build/handoff/base: PASS
    sign-off wfe_lane: SIGNOFF PASS, run on build/handoff/base/gds/wfe_lane.gds
    sign-off wfe_top: SIGNOFF PASS, run on build/handoff/base/gds/wfe_top.gds
    port reading of build/handoff/eco: PASS
    sign-off wfe_lane_eco: SIGNOFF PASS, run on build/handoff/eco/gds/wfe_lane.gds
    sign-off wfe_top_eco: SIGNOFF PASS, run on build/handoff/eco/gds/wfe_top.gds
    wrote build/handoff/base/MANIFEST.rst: 30 files
    wrote build/handoff/eco/MANIFEST.rst: 30 files

Every SDC of the hand-off passed the stand-alone check (eight files).

Before this run
---------------

Two sign-off runs on release 1.1's layouts, with the corrected lane limits,
came first. The lane's whole run passed every check but ``record``, which
found ``power_mw`` missing from ``runs/signoff.csv`` (the lane had no power
before). The top's ``power``, ``ir`` and ``levels`` alone gave 142.06 mW
and 0.77%, and ``levels`` failed on that lane run. Those two figures were
committed to ``runs/signoff.csv`` ahead of the release commit, as *Lane
power and static drop from the sign-off* describes.

What was left out
-----------------

From the sign-off's notes: the DRC deck ran on sampled windows, ASAP7 has no
LVS deck (metal and vias are traced to the cells' pins), the SRAMs have
typical views only and their power is what Liberty and the limits state,
the lane's rtl check left 136 compare points to random cycles, the top is
timed by the lane's Liberty views and not flat (the own flat timing covers
that), glitch power is not counted, and the static drop has ideal supplies
at each level's own pins.
