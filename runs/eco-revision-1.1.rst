Revision on release 1.1's base
==============================

The revision for the revised chip floorplan (request bus on the west third
of the south edge, response inputs at 680 ps, interaction-list outputs at
625 ps) was made again on release 1.1's routed base, the two-bank lanes and
the 206.28 x 310.23 um top. The script, its settings and the revision's
constraints and limits are those of release 1.0 (*Revision for the revised
chip floorplan*). They find the pins, buffers and nets by query, so nothing
in ``eco/`` changed. The lane's revision is again a copy of its base.

Result
------

``eco/top.tcl`` placed the 66 request pins on M5 at 0.384 um from x = 8.064
to 33.048 um, within the west third of the smaller top's south edge
(68.760 um), moved their 66 port buffers and routed the 132 touched nets
again with the base flow's own routing, fill and final stages. Both
columns below are timed with the revision's constraints from the flow's
extraction.

================================= ================ ================
figure                            base             revision
================================= ================ ================
request pins                      west edge, M4    south edge, M5
instances moved                   --               66 port buffers
instances added, removed, resized --               0
router violations                 0                0
setup, ``req_valid``/``req_data`` +384.3 ps        +380.9 ps
setup, ``req_ready``              +224.0 ps        +223.8 ps
setup, response                   +460.5 ps (500)  +280.5 ps (680)
setup, interaction lists          +485.8 ps (500)  +360.8 ps (625)
worst setup of the top (slow)     +186.6 ps        +186.6 ps
worst hold of the top (fast)      +10.4 ps         +10.4 ps
================================= ================ ================

The base column of the response and interaction-list rows is timed with
the base's own constraints (500 ps).

Own checks
----------

Run on the builds of *make signoff of release 1.1 at commit cce7ac9*::

    PASS top_revision_clock_slow 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.78 ps at u_req.req_data[62]$_SDFFE_PP0P_/CLK, 0 over 5 ps
    PASS top_revision_clock_fast 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.39 ps at u_req.req_data[29]$_SDFFE_PP0P_/CLK, 0 over 5 ps
    PASS lane_revision_clock_slow 4493 pins compared (4489 flop, 4 sram), worst 0.00 ps
    PASS top_revision_disturbance added 0, removed 0, resized 0, moved 66: 66 of 24914 instances, 0.265% (limit 3%, 747.4)
    PASS top_revision_clock_tree 271 clock-tree cells in the base, 271 in the revision (240 buffer, 31 gate) from clk, pclk; 0 changed
    PASS lane_revision_disturbance added 0, removed 0, resized 0, moved 0: 0 of 18836 instances, 0.000% (limit 3%, 565.1)
    PASS lane_revision_clock_tree 300 clock-tree cells in the base, 300 in the revision (276 buffer, 24 gate) from clk; 0 changed
    PASS top_revision_request_pins 66 request pins, x 8.064 to 33.048 um against the west third's 68.760 um of the 206.280 um die; 0 misplaced
    PASS top_revision_pins 890 other pins compared with the base, 0 differ; die unchanged
    PASS lane_revision_pins 322 pins compared with the base, 0 differ; die unchanged

Sign-off
--------

In *make signoff of release 1.1 at commit cce7ac9* the revision's sign-off
gave SIGNOFF OPEN at both levels, the lane for its listed power and drop
and the top for its ``levels`` check, which reads the lane's open run. The
revised budgets were judged (``sdc``, 23 of 23 items) and the ``[frozen]``
tables passed at both levels (the top's 7 of 7 items from the base's routed
DEF). The top's figures equal the base's: setup +194.7 ps, hold +9.2 ps,
skew 33.3 ps, static drop 0.77%. The revision's flat timing passed in all
four sessions.
