Request port buffers beside their pins
======================================

The revision moves the 66 request pins of the top (``req_valid``,
``req_ready`` and the 64 ``req_data`` bits) to M5 on the west third of the
south edge, at x 8.064 to 33.048 um. ``req_ready`` is an input and the other
65 are outputs. ``eco/top.tcl`` sets each request port buffer on the bottom
core row under its pin and legalizes the buffers with every other cell
locked. In the revision of release 1.1 (the build of *make signoff of release
1.1 at commit cce7ac9*) the buffers ended 25.3 to 38.8 um from their pins,
at y 25.1 to 27.5 um in the channel between the two south cache macros.

Cause
-----

The rows under the new pins were not full. In the release's ``7_1_eco``
database, after ``remove_fillers``, the rows at x 1.08 to 60 um below
y = 25 um held 193 taps and 95 other cells (65 of them registers), and the
50 rows below y = 14.6 um held taps alone. The detailed placer warned only
that it had found no free place nearer, without naming a cause.

The base floorplan keeps the request registers in the inclusive region
``request_registers`` (x 1.08 to 69.08 um, y 1.08 to 25.08 um), and the
detailed placer keeps every cell that is not in a region's group out of that
region. The port buffers were in no group. On the release's ``7_1_eco``
database a single buffer (``output5848``) set at (8.100, 1.080) um was moved
to (19.926, 26.730) um, just above the region. It went to the same place
with every signal wire destroyed, and it stayed where it was set once it had
joined the region's group.

The base has the same fault at its west-edge pins. Its request port buffers
stand 29.65 um on average and 32.25 um at most from their pins, above the
same region. The base is frozen and was not changed.

Fix
---

Before detailed placement, each port buffer joins the group of the region
under its pin. All 66 joined ``request_registers``. Legalization then moved
them by 0.2 um at most (1.1 um in all), into the bottom row beside each pin.
No free sites had to be searched for and no neighbour moved. The same 66
instances move as in the release, and the clock tree is unchanged. The
buffers' group membership is a new entry in the DEF's ``GROUPS``.

Result
------

The before column is the release 1.1 revision, from the build of *make
signoff of release 1.1 at commit cce7ac9*, and the after column the build of
commit 7420370. Both were read by ``make eco-request-report``
(``eco/request_report.tcl``, commit eb62fa4) with the router's timer, one corner a session, from the final database, its
extracted SPEF and ``eco/constraints/wfe_top.sdc``. Distance is centre to
centre, along x plus along y. Slew is the worse of rise and fall. The moved
count comes from the revision disturbance check, run on each build. The
sign-off row gives the release's whole sign-off and this build's timing
group.

======================================================= =============== ===============
figure                                                  release 1.1     commit 7420370
======================================================= =============== ===============
buffer distance to pin, max / mean (um)                 38.84 / 30.71   1.49 / 1.32
outputs, worst setup, SS / FF (ps)                      +397.2 / +491.1 +371.5 / +489.8
outputs, worst hold, SS / FF (ps)                       +90.7 / +30.6   +78.1 / +33.2
outputs, slew at the pins, SS / FF (ps)                 66.2 / 35.0     36.8 / 17.5
outputs, slew at the buffers' inputs, SS / FF (ps)      54.9 / 27.8     76.2 / 37.3
``req_ready``, setup, SS / FF (ps)                      +223.2 / +393.6 +227.8 / +394.8
``req_ready``, hold, SS / FF (ps)                       +46.5 / +21.4   +43.8 / +20.1
``req_ready``, slew at the pin, SS / FF (ps)            23.6 / 12.4     14.0 / 7.2
``req_ready``, slew at its buffer's input, SS / FF (ps) 23.9 / 13.2     14.0 / 7.2
instances moved                                         66 of 24,914    66 of 24,914
router violations                                       0               0
sign-off setup SS / hold FF (ps)                        +194.7 / +9.2   +194.7 / +9.2
======================================================= =============== ===============

Lines from the reports of commit 7420370::

    request report slow: 66 ports, buffer distance max 1.49 um, mean 1.32 um
    request report slow output: 65 ports, worst setup 371.5 ps, worst hold 78.1 ps, slew at pin max 36.8 ps, at buffer input max 76.2 ps
    req_data[15]   output pin   8.076  0.042  output5848   BUFx3_ASAP7_75t_L    at   8.262   1.215    1.36 um  slew  27.3 /  72.2 ps  setup   407.9  hold   99.9

The long wire now lies between the register and the buffer, so the pins see
a sharper edge and the buffers' inputs a slower one. The worst output
(``req_data[50]``) arrives 4.7 ps later than in the release. The rest of its
26 ps loss of setup slack comes from its budget's reference register. That
register changed from ``u_req.req_data[6]`` to ``u_csr.counters[280]`` with
the clock arrivals, which moved by 0.27 ps at most, and the reconvergence
credit fell from 32.8 to 11.0 ps.

Checks
------

Run on the build of commit 7420370::

    PASS top_revision_clock_slow 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.27 ps at u_req.req_data[12]$_SDFFE_PP0P_/CLK, 0 over 5 ps; 0 only in the base, 0 only in the revision
    PASS top_revision_clock_fast 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 0.17 ps at u_req.req_data[11]$_SDFFE_PP0P_/CLK, 0 over 5 ps; 0 only in the base, 0 only in the revision
    PASS top_revision_disturbance added 0, removed 0, resized 0, moved 66: 66 of 24914 instances, 0.265% (limit 3%, 747.4); fillers (FILLER*) counted apart and left out: 493037 in the base, 493046 in the revision
    PASS top_revision_clock_tree 271 clock-tree cells in the base, 271 in the revision (240 buffer, 31 gate) from clk, pclk; 0 changed
    PASS top_revision_request_pins 66 request pins, x 8.064 to 33.048 um against the west third's 68.760 um of the 206.280 um die; 0 misplaced
    PASS top_revision_pins 890 other pins compared with the base, 0 differ; die unchanged
    revision clocks: PASS
    revision disturbance: PASS
    revision pins: PASS
    flat timing of func_slow func_fast shift_slow shift_fast: PASS
    SIGNOFF PARTIAL wfe_top_eco (not signed off): 8 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The lane's revision checks passed unchanged (0 moved, 0.00 ps). The flat
timing of the revised tile met in all four sessions, with setup +80.4 ps
(func, SS) and hold +8.6 ps (func, FF). The sign-off ran its timing group
alone (``--only timing``): parasitics, electrical, slack, corners,
exceptions, clocks, constrained and sdc passed.

Not checked
-----------

Besides the timing group, the sign-off's ``frozen`` and ``placement`` checks
were run on this build (``--only frozen,placement``), with the new
``GROUPS`` entry in the DEF::

    PASS  placement    4 of 4 items passed, 71 s
    PASS  frozen       7 of 7 items passed, 151 s
            note: pins: frozen.except allows 66 changes

The other groups (``routing``, ``drc``, ``lvs``, ``levels`` and the rest)
were left to the whole sign-off of *make signoff of release 1.2*, and the
router's own check (0 violations, 0 antenna violations) is the reading of the
rerouted nets before it. The hand-off views of the revision were not
built again. The base's request port buffers keep their 30 um distance.
