make signoff of both revisions, commits d57a2be and f3e2549
===========================================================

``make signoff`` is ``make signoff-base`` followed by ``make
signoff-revision``. Both halves ran in one clean clone with
``SIGNOFF_JOBS=6``. The base half ran at commit d57a2be on an empty build
folder (*make signoff of the base at commit d57a2be*, 75.6 minutes). The
clone was then brought to commit f3e2549, whose changes since d57a2be touch
no input of the base's stages, so every base stage's content key was
unchanged and the base databases stayed as built. ``make signoff-revision``
then made the revision from them, signed off both levels under the
revision's configurations, ran the revision's own checks and flat timing,
and built the hand-off views of both revisions. It took 79.7 minutes (the
lane's sign-off 31 minutes, the top's 47, DRC the longest).

A first run of the revision half stopped at the lane with ``SIGNOFF FAIL
wfe_lane_eco``: its outline goal failed, and the pending row named
``wfe_lane`` only. The row now reads ``wfe_lane*:goals:die_area_um2``, and
the half was run again from the start.

Verdicts::

    SIGNOFF OPEN wfe_lane_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wfe_top_eco (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The lane's only open item is its outline goal (14,935 um2 against at most
8,300), and the top's is ``levels``, which reads the lane's open run.
Nothing else failed. The frozen check passed at both levels::

    wfe_top_eco  frozen ports, netlist, clock_tree, logic, outline, pins: 0 changes; 0 frozen.except names that match no change
                 figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 66, nets_rerouted 132
    wfe_lane_eco frozen ports, netlist, clock_tree, logic: 0 changes

Both netlists were proved equal to the synthesized netlist (``equiv``) and
to the unchanged RTL (``rtl``; at the lane 136 of 13,881 compare points
rest on random runs, as in the base). The ``sdc`` check judged the revised
budgets (response 680 ps, interaction lists 625 ps) and passed.

=================================== ================ ================ ================
figure                              lane, revision   top, base        top, revision
=================================== ================ ================ ================
setup at SS (func)                  +88.0 ps         +210.1 ps        +210.1 ps
hold at FF (func)                   +7.5 ps          +11.4 ps         +11.4 ps
setup at SS (shift)                 +5,383 ps        +467.4 ps        +467.4 ps
clock skew                          16.6 ps          28.7 ps          28.6 ps
clock latency                       176.6 ps         331.5 ps         331.5 ps
static IR drop, worst rail          1.10%            0.61%            0.61%
DRC (judged), router violations     0, 0             0, 0             0, 0
coverage, lines and branches        99.4%, 98.9%     99.7%, 99.5%     99.7%, 99.5%
mutants, all and control            28/30, 20/20     29/30, 20/20     29/30, 20/20
=================================== ================ ================ ================

The lane's revision is a copy of the base lane, so its figures equal the
base's. The top's worst paths are the base's (the cache's fill pointer to
lane 0's fill data register for setup, a scan-in pin in the control and
status registers for hold at SS). The request paths changed a little in
the flow's own timing (*Revision for the revised chip floorplan*).

Own checks of the revision::

    PASS top_revision_clock_slow 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.50 ps at u_req.req_data[33]$_SDFFE_PP0P_/CLK, 0 over 5 ps
    PASS top_revision_clock_fast 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.28 ps at u_req.req_data[33]$_SDFFE_PP0P_/CLK, 0 over 5 ps
    PASS lane_revision_clock_slow 4492 pins compared (4489 flop, 3 sram), worst 0.00 ps, 0 over 5 ps (fast alike)
    PASS top_revision_disturbance added 0, removed 0, resized 0, moved 66: 66 of 25851 instances, 0.255% (limit 3%, 775.5)
    PASS top_revision_clock_tree 257 clock-tree cells in the base, 257 in the revision (226 buffer, 31 gate) from clk, pclk; 0 changed
    PASS lane_revision_disturbance added 0, removed 0, resized 0, moved 0: 0 of 19070 instances, 0.000% (limit 3%, 572.1)
    PASS top_revision_request_pins 66 request pins, x 8.064 to 33.048 um against the west third's 84.006 um of the 252.018 um die; 0 misplaced
    PASS top_revision_pins 890 other pins compared with the base, 0 differ; die unchanged
    PASS lane_revision_pins 322 pins compared with the base, 0 differ; die unchanged

Flat timing of the revised tile, with the revision's budgets, passed in all
four sessions: setup +78.7 ps at slow (the lane's opening-test path), hold
+9.1 ps at fast, skew 34.7 ps over 21,728 flops and 359.8 ps of insertion.

The hand-off views of both revisions were built (*Hand-off views, first
build*, second section), and the port reading passed for both.

Not checked here: the sign-off's DRC deck ran on sampled windows at both
levels, ASAP7 has no LVS deck, and the hand-off manifests carry ``-dirty``
because the sign-off's ``--record`` had written ``runs/signoff.csv`` in the
clone.
