make signoff at commit fcb4504
==============================

``make signoff`` ran on a clean checkout of commit fcb4504, with ``build/``
empty. It built both levels from the RTL to GDS and the lane's views, ran
the whole sign-off of the lane and then of the top (four cores each), the
own checks of the placed designs and the flat timing of the tile. It took
2 hours 20 minutes, most of it in the top's DRC deck (83 minutes into the
run's 85) and the mutants of both levels. Its figures are in
``signoff.csv``.

Both levels gave SIGNOFF PASS::

    SIGNOFF PASS wfe_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Of the own checks, every item passed except the lane's starting
utilization, which stands in the pending list and prints OPEN::

    OPEN lane_utilization 28.3% at the floorplan (cells 2535 um2, macros 1541 um2, core 14379 um2; target 53 +- 1%)
    floorplan check of wfe_top: PASS
    flat timing, func slow: PASS
    flat timing, func fast: PASS
    flat timing, shift slow: PASS
    flat timing, shift fast: PASS

The design is therefore not signed off. The figures equal those of the
earlier whole runs of the same build (*First full pass*), as the layout
repeats exactly at a fixed thread count.

================================== ============ ============ ==========================
figure                             wfe_lane     wfe_top      limit
================================== ============ ============ ==========================
setup slack (func, SS)             +88.0 ps     +165.7 ps    0
hold slack (func, FF)              +7.5 ps      +9.5 ps      0
clock skew                         16.6 ps      30.3 ps      100 ps
clock latency                      177 ps       317 ps       595 ps
IR drop (worst rail)               1.10%        0.70%        1.5% a level
mutants (all, control)             28/30, 20/20 29/30, 20/20 26/30, 14/20
lines, branches covered            99.4%, 98.9% 99.7%, 99.5% 90%
DRC violations, router violations  0, 0         0, 0         0
logic cells                        15,330       12,441       52,000 and 30,000
================================== ============ ============ ==========================

Not checked: the DRC deck ran on 36 of 162 windows of the lane and 213 of
1,064 of the top, and the markers of rules that stock blocks also break
(16,032 and 72,938) are not judged. LVS traced metal to the cells' pins,
since the kit has no LVS deck.

The top's 12,441 logic cells come to 73,761 with its four lanes.
