make signoff of the base at commit d57a2be
==========================================

``make signoff SIGNOFF_JOBS=6`` ran on a clean clone of commit d57a2be,
with an empty build folder. It synthesized both levels, laid them out to
GDS, wrote the lane's views one corner a session, ran the whole sign-off of
the lane and then of the top, and ran the own checks and the flat timing of
the tile. It took 75.6 minutes on the wall clock (the lane's sign-off 26
minutes, the top's 45, DRC the longest at both levels). This commit is the
frozen base of the revision.

Verdicts::

    SIGNOFF OPEN wfe_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wfe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Both are open for one listed miss. The lane's outline goal fails
(``goals die_area_um2 fail 14935 (at most 8300)``), which stands in
``signoff/pending``. The top's ``levels`` check reads the lane's run as
open (``build/signoff/wfe_lane/report.json says OPEN``), so the top is
open too, with no row of its own. Nothing else failed.

========================================= ================== ==================
figure                                    lane               top
========================================= ================== ==================
setup at SS (func)                        +88.0 ps           +210.1 ps
hold at FF (func)                         +7.5 ps            +11.4 ps
setup at SS (shift)                       +5,383 ps          +467.4 ps
clock skew                                16.6 ps            28.7 ps
clock latency                             176.6 ps           331.5 ps
static IR drop, worst rail                1.10%              0.61%
DRC (judged), router violations           0, 0               0, 0
coverage, lines and branches              99.4%, 98.9%       99.7%, 99.5%
mutants, all and control                  28 of 30, 20 of 20 29 of 30, 20 of 20
logic cells, placed cells                 15,330, 17,394     12,441, 17,639
die area                                  14,934.6 um2       95,262.8 um2
power (workload)                          20.0 mW            125.3 mW
========================================= ================== ==================

The top's worst setup path runs from the cache's fill pointer to lane 0's
fill data register in the crossbar, and its worst hold path is a scan-in
pin in the control and status registers, in the functional mode at SS. The
lane's figures equal those of the first full pass, because the lane did
not change.

Own checks and flat timing::

    OPEN lane_utilization 28.3% at the floorplan (cells 2535 um2, macros 1541 um2, core 14379 um2; target 53 +- 1%) (pending: ...)
    floorplan check of wfe_lane: OPEN (lane_utilization)
    floorplan check of wfe_top: PASS
    lane_scan_shift: PASS, top_scan_shift: PASS, lane_xprop: PASS, top_xprop: PASS
    Vt mix of wfe_lane: PASS, Vt mix of wfe_top: PASS (tile 1.5% SLVT)
    PASS tile_flat_setup_func_slow 78.7 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_flat_hold_func_fast 9.1 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_skew_func_slow clk 34.7 ps over 21728 flops of the top and 4 lanes (301.8 to 336.5)
    PASS tile_insertion_func_slow clk 359.8 ps
    flat timing of func_slow func_fast shift_slow shift_fast: PASS

What the sign-off left out, from its notes: the DRC deck ran on 36 of the
lane's 162 windows and 198 of the top's 988, ASAP7 has no LVS deck (metal
and vias were traced to the cells' pins), the lane's rtl proof leaves 136
of 13,881 compare points to 20,000 random cycles, the SRAM paths and power
rest on typical-only views and the specification's macro powers, and the
top is timed by the lane's Liberty views (the flat check covers the tile).
