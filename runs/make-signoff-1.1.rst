make signoff of release 1.1 at commit cce7ac9
=============================================

``make signoff SIGNOFF_JOBS=8`` ran once, as one command, on a clean clone
of commit cce7ac9 with an empty build folder. It synthesized both levels,
laid them out to GDS, wrote the lane's views one corner a session, ran the
whole sign-off of the lane and then of the top, the own checks, the flat
timing of the tile, the scan shift of the final netlists and the lane's own
static drop. It then made the revision on the routed base, ran the whole
sign-off of both levels under the revision's configurations, the
revision's own checks and its flat timing, and built the hand-off views of
both revisions. It took 120.5 minutes on the wall clock and ended with
exit status 0, because no level gave SIGNOFF PASS.

Verdicts::

    SIGNOFF OPEN wfe_lane (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wfe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN wfe_lane_eco (not signed off): 27 passed; open: power, ir; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wfe_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The lane is open for its power and static drop alone, both listed in
``signoff/pending``. The locked lane limits keep
``macro_mw.fakeram_256x128 = 6.0``, and the sign-off computes power only
when every macro so named is in the layout::

    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The top is open because its ``levels`` check reads the lane's open run.
Nothing else failed, at either level of either revision.

========================================= ================== ================== ==================
figure                                    lane               top, base          top, revision
========================================= ================== ================== ==================
setup at SS (func)                        +89.7 ps           +194.7 ps          +194.7 ps
hold at FF (func)                         +5.8 ps            +9.2 ps            +9.2 ps
setup at SS (shift)                       +5,424.6 ps        +447.3 ps          +447.3 ps
clock skew                                26.2 ps            33.3 ps            33.3 ps
clock latency                             172.6 ps           317.7 ps           317.7 ps
static IR drop, worst rail                own check 0.88%    0.77%              0.77%
DRC (judged windows), router violations   0 (36 of 91), 0    0 (135 of 672), 0  0 (135 of 672), 0
coverage, lines and branches              99.4%, 98.9%       99.7%, 99.5%       99.7%, 99.5%
mutants, all and control                  28 of 30, 20 of 20 29 of 30, 20 of 20 29 of 30, 20 of 20
logic cells, placed cells                 15,340, 17,126     12,476, 17,905     12,476, 17,905
die area                                  8,099.8 um2        63,994.2 um2       same
power (workload)                          not run            142.0 mW           142.0 mW
========================================= ================== ================== ==================

The lane's revision is a copy of its base and gave the same figures
(setup +89.7 ps, hold +5.8 ps, the same two open items), and its frozen check passed. The top counts each lane at 24.2 mW, the lane's total from
its own static drop check (the sign-off's instance powers for the workload
with the limits' macro powers), since the lane's run has no power of its
own.

Own checks, base::

    floorplan check of wfe_lane: PASS
    floorplan check of wfe_top: PASS
    lane_scan_shift: PASS, top_scan_shift: PASS (placed and final netlists)
    lane_xprop: PASS, top_xprop: PASS
    Vt mix of wfe_lane: PASS, Vt mix of wfe_top: PASS
    PASS tile_flat_setup_func_slow 80.4 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_flat_hold_func_fast 8.6 ps, TNS 0.0 ps, 0 endpoints failing
    PASS tile_skew_func_slow clk 59.9 ps over 21728 flops of the top and 4 lanes (274.7 to 334.6)
    PASS tile_insertion_func_slow clk 358.4 ps
    flat timing of func_slow func_fast shift_slow shift_fast: PASS
    PASS lane_ir_VDD 0.81% (5.66 mV at stacks\[1\].u_stack.u_stack.u_macro); cells 0.64%, macro nodes 0.81%; limit 1.5%
    PASS lane_ir_VSS 0.88% (6.17 mV at stacks\[0\].u_stack.u_stack.u_macro); cells 0.58%, macro nodes 0.88%; limit 1.5%

Own checks, revision::

    revision clocks: PASS (top 0.78 ps slow, 0.39 ps fast; lane 0.00 ps)
    revision disturbance: PASS (top: moved 66 of 24914, 0.265%, 0 added, removed or resized, 271 clock-tree cells unchanged;
        lane: 0 of 18836, 300 clock-tree cells unchanged)
    revision pins: PASS (66 request pins at x 8.064 to 33.048 um of the west third's 68.760 um; 890 other top pins and 322 lane pins as the base)
    flat timing of func_slow func_fast shift_slow shift_fast: PASS (revision, with its constraints)

Hand-off::

    PASS build/handoff/base/sdc/wfe_top_func.sdc stands alone   (and the other seven SDC files)
    PASS wfe_top lef build/handoff/base/lef/wfe_top.lef: 954 pins (326 in, 628 out, supply VDD VSS), as the RTL
    PASS wfe_lane lef build/handoff/base/lef/wfe_lane.lef: 320 pins (151 in, 169 out, supply VDD VSS), as the RTL
    port reading of build/handoff/base: PASS
    port reading of build/handoff/eco: PASS
    wrote build/handoff/base/MANIFEST.rst: 30 files
    wrote build/handoff/eco/MANIFEST.rst: 30 files

What the sign-off left out, from its notes: the DRC deck ran on sampled
windows, ASAP7 has no LVS deck (metal and vias are traced to the cells'
pins), the SRAMs have typical views only, the lane's rtl check left 136
compare points to random cycles, the top is timed by the lane's Liberty
views and not flat, and glitch power is not counted.
