Request port checks of the skid ECO
===================================

Release 1.4 puts a skid register behind the request port's output register,
as an ECO on release 1.3's routed top (``eco/skid``). Two checks of the
project judge the result. ``check-request-cone`` traces the fan-out cone of
``req_ready`` in the ECO's netlists and requires it to end at the output,
skid and pulse registers of ``u_req``. ``check-eco-clocks`` compares the
clock arrival at every flop of release 1.3 with the ECO's placed top, 5 ps
at most, and gives skew and insertion of the top's own flops. Both are
described in *Checks*, sections *Request cone* and *ECO clocks*. This record gives their first runs, on
the ECO builds of 24 December at both grades.

Inputs
------

The ECO stage rewrote its outputs while these runs were made, so each input
was copied first and the checks read the copies, through the make variables
of the targets. The copies are of the ECO run that wrote ``8_2_place.odb`` at
15:13 and ``6_final`` at 15:14 in ``build/skid/wfe_top`` and
``build/900/skid/wfe_top``, and of the revisions made from those tops at
15:16 (``build/eco/wfe_top``, ``build/900/eco/wfe_top``). Release 1.3's tops
were ``build/wfe_top`` and ``build/900/wfe_top``. The commands, with
``BUILD=build/900 GRADE=900`` added for the grade::

    make check-request-cone CHECK_BUILD=... REQUEST_CONE_REQUIRED="placed final" \
        REQUEST_CONE_NETLIST=<copy>/1_synth.v REQUEST_CONE_PLACED_DB=<copy>/8_2_place.odb REQUEST_CONE_FINAL=<copy>/6_final.v
    make check-eco-clocks CHECK_BUILD=... ECO_CLOCKS_PLACED_DB=<copy>/8_2_place.odb
    make check-eco-clocks-final CHECK_BUILD=... ECO_CLOCKS_FINAL_DB=<copy>/6_final.odb
    make check-request-cone-revision CHECK_BUILD=... REQUEST_CONE_REVISION=<copy>/eco/6_final.v
    make check-revision-clocks CHECK_BUILD=... REVISION_BASE_TOP_DB=<copy>/6_final.odb \
        REVISION_TOP_DB=<copy>/eco/6_final.odb REVISION_LANE_DB=$(BUILD)/wfe_lane/6_final.odb
    make bad-request-cone CHECK_BUILD=...
    make bad-eco-clocks CHECK_BUILD=... ECO_CLOCKS_PLACED_DB=<copy>/8_2_place.odb

No lane revision had been built, so the revision clocks check took the base
lane for it, which the lane's revision is a copy of. Each target ran alone
with 4 threads. The cone check takes 40 to 50 s (the final DEF is most of
it), and the clock check 8 to 12 s for both corners.

Request cone
------------

The cone passed on every netlist of both grades: the synthesized netlist,
the placed database, the final netlist and the revision's final netlist.
Every one of them gives the same 36 endpoints, and each is a register's
``D`` pin::

    PASS top_request_cone_synthesized 36 endpoints of req_ready, 36 allowed, 0 not
    PASS top_request_cone_placed 36 endpoints of req_ready, 36 allowed, 0 not; farthest 37.092 um at u_req.req_data[47]$_SDFFE_PP0P_/D
    PASS top_request_cone_final 36 endpoints of req_ready, 36 allowed, 0 not; farthest 37.092 um at u_req.req_data[47]$_SDFFE_PP0P_/D
    PASS top_request_cone_revision 36 endpoints of req_ready, 36 allowed, 0 not; farthest 41.508 um at u_req.req_data[47]$_SDFFE_PP0P_/D

The endpoints are ``req_valid``, ``req_data[63:32]``, ``skid_valid``,
``fetch_pulse`` and ``group_pulse``. The 32 ``skid_data`` flops are not in
the cone, because the skid register loads whenever it is empty, and neither
are ``req_data[31:0]``, whose enables the patch moves from ``req_ready`` to
the skid register's empty flag. Release 1.3's netlists fail the same check
with 102 endpoints, 35 of them outside the port's registers (``entry_fetched``,
``queue_count`` and ``queue_head`` of the miss table, and ``marker_pending``,
``pointer`` and ``slot_state`` of the request port).

Distances are Manhattan, from the ``req_ready`` pin (x 0.042, y 19.404 um on
the west edge in both grades, x 14.988 um on the south edge in the
revisions) to the endpoint cell's placement origin. The slack of
``req_ready`` comes from the sign-off's timing reports and was not read here.

============================================ ==================== ==================== ==================== ====================
figure                                       release 1.3, 800 MHz ECO, 800 MHz         release 1.3, 900 MHz ECO, 900 MHz
============================================ ==================== ==================== ==================== ====================
endpoints of ``req_ready``                   102                  36                   102                  36
endpoints outside the port's registers       35                   0                    35                   0
farthest endpoint, final layout              180.030 um           37.092 um            174.684 um           36.228 um
                                             (``entry_fetched``)  (``req_data[47]``)   (``slot_state[0]``)  (``req_data[52]``)
``fetch_pulse``, ``group_pulse``             102.1, 106.9 um      15.6, 15.3 um        102.3, 163.9 um      5.0, 4.2 um
farthest endpoint, placed ECO database       (none)               37.092 um            (none)               36.228 um
worst slack of ``req_ready``                 not read             not read             not read             not read
============================================ ==================== ==================== ==================== ====================

ECO clocks
----------

The clock check failed at both grades and both corners, on the placed
database and on the final top. Skew and insertion passed. The 33 skid flops
were all named and none failed. At 800 MHz, on the placed database::

    FAIL top_eco_clock_slow 3844 pins compared (3835 flop, 5 sram, 4 wfe_lane), worst 27.48 ps at u_req.group_pulse$_SDFF_PP0_/CLK,
         6 over 5 ps; 0 only in the base, 33 only in the revision (named below, not compared); declared new: u_req.skid_* 33; ...
          27.48 ps  u_req.group_pulse$_SDFF_PP0_/CLK (flop), clk ^ rise early:late 295.546:340.288 in the base, 319.909:367.771 in the revision
          27.33 ps  u_req.fetch_pulse$_SDFF_PP0_/CLK (flop), clk ^ rise early:late 295.660:340.437 in the base, 319.908:367.769 in the revision
           8.22 ps  u_miss.queue[11]$_SDFFE_PP0P_/CLK (flop), clk ^ rise early:late 295.700:340.491 in the base, 303.226:348.711 in the revision
           6.92 ps  u_miss.queue[21]$_SDFFE_PP0P_/CLK (flop), ...
        only in the revision: u_req.skid_data[0]/CLK (flop), clk ^ rise early:late 305.950:354.137, clk v fall early:late 944.209:993.328
    PASS top_eco_skew_slow clk 35.6 ps over 3805 flops (310.0 at u_miss.g_entry[5].node[9]$_DFF_P_/CLK to 345.6 at u_cache.pending_slot[0]$_DFF_P_/CLK),
         35.6 ps in the base; pclk 7.0 ps over 63 flops ... (limit 100 ps; ...)
    PASS top_eco_insertion_slow clk 370.0 ps at u_cache.pending_slot[0]$_DFF_P_/CLK, 370.0 ps in the base; ... (limit 595 ps, ...)

================================ ========== ========== ========== ========== ========== ========== ========== ==========
figure                           800 placed 800 placed 800 final  800 final  900 placed 900 placed 900 final  900 final
                                 SS         FF         SS         FF         SS         FF         SS         FF
================================ ========== ========== ========== ========== ========== ========== ========== ==========
worst existing flop (ps)         27.48      24.78      12.56      10.17      60.49      55.83      24.16      21.08
existing flops over 5 ps         6          3          6          2          19         10         10         5
skew of ``clk`` (ps)             35.6       32.2       34.1       23.5       67.7       61.9       33.5       28.9
skew of ``clk``, release 1.3     35.6       26.0       34.0       23.5       29.7       25.6       29.1       24.5
insertion of ``clk`` (ps)        370.0      230.1      358.6      214.7      390.2      252.3      337.6      206.5
================================ ========== ========== ========== ========== ========== ========== ========== ==========

The placed columns have parasitics estimated from placement on both sides,
and the final columns each side's SPEF.

Cause
-----

The ECO moves ``u_req.fetch_pulse`` and ``u_req.group_pulse`` into the
request port's region, and they keep the leaf clock nets they had. At
800 MHz both stand on ``clknet_leaf_27_clk`` and move from y 99.9 and 99.6 um
to y 21.3 and 21.1 um (the ECO's log). The leaf's wire now reaches about
80 um further south, so the two registers arrive about 27 ps later at SS on
the placed database, and the flops left on that leaf (``u_miss.queue[11]``,
``[21]`` to ``[23]``) 6.7 to 8.2 ps later. At 900 MHz ``group_pulse`` moves
from y 161.7 um to 20.0 um on ``clknet_leaf_18_clk``, which it shares with
``u_rsp.rsp_ready``, ``u_unpack.number[1]`` and ``[2]`` and response flops:
it arrives 60.5 ps later and they up to 15.8 ps later. ``fetch_pulse``
(``clknet_leaf_78_clk``) arrives 21.4 ps later. Routing shortens the
differences (12.6 ps and 24.2 ps at SS on the final tops) but does not bring
them under 5 ps. The ECO's own allotment of clock sinks, which its log
reports, covers the leaves that would take the new flops, not the leaves of
the moved registers. The 33 skid flops sit on the ECO's new leaf buffer
(``clknet_leaf_skid_clk``) at 304.9 to 356.1 ps (SS, early to late, 800 MHz
placed), inside the top's spread.

The check was not changed to pass. The finding belongs to the ECO, which
must either give the pulse registers a clock that keeps them and their old
leaf within 5 ps, or show why the rule cannot hold for a register that it
moves. ``check-eco-clocks`` and ``check-eco-clocks-final`` fail until then,
and so do ``checks-final`` and ``make signoff`` at both grades.

Revision clocks and one-database flops
--------------------------------------

``check-revision-clocks`` between each ECO'd top and its revision passed at
both levels and corners, with the skid flops in both databases (3,877 pins
compared, worst 0.21 ps at 800 MHz and 0.22 ps at 900 MHz). A flop that is in
one database alone is now named, with its arrivals, and does not fail the
item. ``make check-revision-clocks-one-side`` shows it on a copy of release
1.3's top with ``u_req.one_side_flop`` added and ``u_req.fetch_pulse``
removed. Both were named at both corners and the check passed::

    PASS top_revision_clock_slow 3843 pins compared (3834 flop, 5 sram, 4 wfe_lane), worst 1.08 ps at u_req.group_pulse$_SDFF_PP0_/CLK,
         0 over 5 ps; 1 only in the base, 1 only in the revision (named below, not compared); parasitics estimated from placement on both sides
        only in the base: u_req.fetch_pulse$_SDFF_PP0_/CLK (flop), clk ^ rise early:late 295.660:340.437, clk v fall early:late 934.025:979.841
        only in the revision: u_req.one_side_flop/CLK (flop), clk ^ rise early:late 300.743:346.965, clk v fall early:late 939.856:987.371

Bad inputs
----------

Each bad input was seen to fail at both grades.

* ``bad-request-cone``: release 1.3's synthesized and final netlists (102
  endpoints, 35 not allowed), the committed case with the slot state fed
  from the output register's load (``u_req.slot_state[3]$_SDFFE_PP0P_/D``
  not allowed) and with the skid clock gate enabled by it
  (``u_req.skid_gate/ENA``), the case with a ``reg`` line (``unparsed:
  expected (, found ';'``), and the case with a DEF that does not exist. The
  case as committed passed (6 endpoints, farthest 19.440 um).
* ``bad-eco-clocks``: the busiest leaf clock buffer to ``BUFx2``
  (``clkbuf_leaf_1__04645_``, 39 pins, at 800 MHz: 45 flops over 5 ps at SS,
  worst 48.90 ps), and the constraints with 700 ps of ideal latency at
  ``u_req.req_valid``: skew 390.0 ps and insertion 700.0 ps at SS, both
  failing at both corners while the arrivals item saw no change beyond the
  ECO's own. Because the real placed tops fail already, the fault was also
  run on the stand-in of ``make check-eco-clocks-stand-in`` (two flops added
  to release 1.3's top), which passes without it (worst 0.47 ps at SS) and
  failed with it (39 over 5 ps, worst 48.90 ps).

Not checked
-----------

* The slack of ``req_ready`` before and after was not read; it comes from the
  sign-off's timing reports of the two releases.
* The cone is traced through connections alone. It shows where
  ``req_ready`` can reach, not that the skid logic is correct, which is left
  to the equivalence proof and the testbench.
* The clock check's skew and insertion cover the top's own flops. The tile's,
  over both levels, come from ``check-flat-timing`` on the final build, which
  was not run here.
* No lane revision existed, so the revision clocks check compared the base
  lane with itself.
* ``checks-final`` was not run as a whole (its flat timing and scan shift
  were not part of this work), and ``make signoff`` was not run.
