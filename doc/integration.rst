Rockrose-WFE tile: integration notes
====================================

The tile (``wfe_top``) is delivered as one hard macro in ASAP7 for 800 MHz,
and as a 900 MHz grade too (section *900 MHz grade*).
It contains its four walk lanes (``wfe_lane``, instances ``u_lane0`` to
``u_lane3``) and its five cache SRAMs, so the chip places and routes only
the top's outline. The ports and registers are specified in *Rockrose-WFE
tile: interface*, and the floorplan and budgets are derived in
*Rockrose-WFE tile: implementation plan*. These notes give what chip
integration reads from the built views of release 1.5. They cover two
revisions. The base is built by the flow from the RTL, with each lane's
node buffer in two banks. The revision (ECO) moves the request pins to the
south edge and raises two port budgets. Its lanes are copies of the base's,
unchanged.

Each figure below names the view or run that it was read from. The views
are those that ``make handoff`` writes to ``build/handoff/base/`` and
``build/handoff/eco/``. Release 1.5's figures are read from its views and
sign-off runs at both grades, as built by *make signoff of release 1.5 at
commit 2147085*, and are those of the 800 MHz build unless the 900 MHz
grade is named. A figure that those views do not give names the earlier
release it comes from. The revision differs from its base in the places of
the 66 request port buffers alone (66 of the top's 24,915 instances at
800 MHz, 0.265%, in the revision's disturbance check). Release 1.0's views
(a 252.018 x 378 um top) are described by this document at commit f3e2549.

Views
-----

Every revision's folder holds the same files. ``MANIFEST.rst`` in the
folder lists each file with its size and sha256, the commit it was built
from, the port reading and the sign-off verdicts. The manifest also reads
the checkout: a checkout that differs from its commit, by a changed or an
untracked file, is named with ``-dirty``, gives a ``FAIL tree`` line and
fails the hand-off. ``make bad-handoff-tree`` clones the last commit, reads
the clone, changes one file in it and reads it again (at commit e6ea83b)::

    PASS tree: clean checkout of commit e6ea83bca5f0614ef137651ee8c17344be0006c6
    FAIL tree: 1 changed or untracked against commit e6ea83bca5f0614ef137651ee8c17344be0006c6: README.md
    the check failed on its bad input

=================== ================================================ =========================================
view                files                                            origin
=================== ================================================ =========================================
layout              ``gds/wfe_top.gds`` (lanes merged in),           copies of the routed builds
                    ``gds/wfe_lane.gds``
netlist             ``netlist/wfe_top.v``, ``netlist/wfe_lane.v``    copies of the final netlists
parasitics          ``spef/<level>_{slow,typical,fast}.spef``        copies of each level's one extraction
abstract            ``lef/wfe_top.lef``, ``lef/wfe_lane.lef``        ``write_abstract_lef``, and the lane's
                                                                     is a copy of its flow view
timing model        ``lib/<level>_{slow,typical,fast}.lib``          ``write_timing_model``, one corner a
                                                                     session, and the lane's are copies
constraints         ``sdc/<level>_{func,shift}.sdc``                 ``write_sdc`` from the routed database
sign-off            ``signoff/<run>.report.json``, ``.verdict.txt``  each level's sign-off run
reports             ``reports/port_reading.txt``,                    the port reading and the clock latency
                    ``reports/wfe_top_<corner>.latency.rpt``         of each model session
=================== ================================================ =========================================

ASAP7 has a single extraction rule set in this flow, so the three SPEF
files of a level are copies of one extraction and are equal. They hold
coupling capacitances as extracted.

The SDC files are written in ps and fF, the units of the kit's Liberty, and
each starts with ``set_units -time ps -capacitance fF``. They need no
sign-off SDC script. The committed constraints compute each port budget's
reference from the routed clock tree, and the written files give that
reference as a plain ``-reference_pin`` (the register whose clock arrival
lies nearest the mean, at every corner). They are meant for timing the tile
from its netlist and SPEF. The functional and shift files of the top keep
the port drivers (``BUFx4_ASAP7_75t_L``) and loads (5 fF) that the tile was
signed off with.

The top's timing model is written from the functional constraints without
the port drivers, so that the chip's own drivers are not counted twice. It
carries arcs and clock latency but no port budget, so the base and the
revision give the same model from the same layout. The router warns in
every model session that the model leaves out path exceptions with
``-through`` or ``-to``, so a path under such an exception can be tighter
in the model than in the SDC. The top's only exceptions of that kind bound
the crossings between ``clk`` and ``pclk``, and which port arcs they touch
was not checked.

=========== ================================================= =================================================
revision    top layout and constraints                        sign-off runs
=========== ================================================= =================================================
base        ``build/wfe_top/6_final``,                        ``build/signoff/wfe_lane``, ``wfe_top``
            ``constraints/wfe_top.sdc`` and
            ``wfe_top_shift.sdc``
revision    ``build/eco/wfe_top/6_final``,                    ``build/signoff/wfe_lane_eco``, ``wfe_top_eco``
            ``eco/constraints/wfe_top.sdc`` and the base's
            ``wfe_top_shift.sdc``
=========== ================================================= =================================================

Outline and pins
----------------

The top is 206.28 x 310.23 um and the lane 127.116 x 63.72 um (``SIZE`` of
each abstract). The top's abstract blocks M1 to M7 over the whole outline,
so chip wires may cross the tile on M8 and above only. The top has 954
signal pins and the lane 320. The port reading of the base found the same
names and directions in the RTL, the LEF, the three Liberty views and the
final netlist of each level (see *Port reading* below).

Pins of the top by edge, the same at both grades and in every release
since 1.2, from the port reading of the base's LEF (``--sides``). Positions
are the span of a group's pin centres along the edge, in um, from the west
end of the north and south edges and from the south end of the east and
west edges.

===== ===== ===== =========================================== =====================================
edge  layer pins  base                                        revision
===== ===== ===== =========================================== =====================================
north M5    110   APB (83 pins, pclk and presetn included)    as the base
                  at 2.0 to 37.1, scan (25) at 39.2 to 59.1,
                  ``rst_n`` at 61.2 and ``clk`` at 69.1
east  M4    520   ``il3_*`` at 42.0 to 56.4, ``il2_*`` at     as the base
                  111.7 to 126.1, ``il1_*`` at 181.4 to
                  195.8, ``il0_*`` at 251.1 to 265.5
                  (130 pins each)
south       0     none                                        ``req_valid``, ``req_ready``,
                                                              ``req_data`` (66) in the west third
                                                              on M5 at 8.1 to 33.0
west  M4    324   ``req_*`` (66) at 15.0 to 23.9 and          ``rsp_*`` (258) only, as the base
                  ``rsp_*`` (258) at 150.3 to 175.0
===== ===== ===== =========================================== =====================================

The revision's counts are read from ``reports/port_reading.txt`` of its
folder: west 258, south 66 on M5, north 110 and east 520. The request pins
stand 0.384 um apart in the order they had on the west edge, from south to
north becoming west to east.

The lane's pins are given for reference. Every signal pin is on M6. The
west edge (190 pins) faces the top's crossbar and holds scan (2.1 to 9.4),
``rst_n`` (9.5), the events, counters and configuration (20.2 to 25.5),
``clk`` (31.9) and the fill port (33.6 to 57.1). The east edge (130 pins)
holds ``il_data`` (21.1 to 37.4), ``il_credit`` (37.5) and ``il_valid``
(37.6).

Port budgets
------------

Every budget is an external delay in ps that counts from the mean clock
arrival at the registers, with a minimum of 0 for hold. The figures come
from ``constraints/wfe_top.sdc`` and ``wfe_top_shift.sdc``, and they match
the sign-off limits of the base (``signoff/wfe_top.limits.toml``). The
revision's come from ``eco/constraints/wfe_top.sdc`` and match its sign-off
limits, which ``eco/limits.sed`` makes from the base's.

=============================================== ===== ===== ========== ============== ===========
ports                                           dir   clock func, base func, revision shift
=============================================== ===== ===== ========== ============== ===========
``rsp_valid``, ``rsp_data``                     in    clk   500        **680**        4,000
``rsp_ready``                                   out   clk   500        500            4,000
``req_valid``, ``req_data``                     out   clk   600        600            4,000
``req_ready``                                   in    clk   600        600            4,000
``il<n>_valid``, ``il<n>_data``                 out   clk   500        **625**        4,000
``il<n>_credit``                                in    clk   500        500            4,000
``psel``, ``penable``, ``pwrite``, ``paddr``,   in    pclk  4,000      4,000          4,000
``pwdata``
``prdata``, ``pready``, ``pslverr``             out   pclk  4,000      4,000          4,000
``scan_in[0]``, ``scan_out[0]``                 both  pclk  400        400            4,000
``scan_in[11:1]``, ``scan_out[11:1]``           both  clk   400        400            4,000
``scan_en``                                     in    clk   held at 0  held at 0      4,000, held
                                                                                      at 1
``rst_n``                                       in    clk   0, bound   0, bound       0, bound
``presetn``                                     in    pclk  0, bound   0, bound       0, bound
=============================================== ===== ===== ========== ============== ===========

The shift budget is the tester's 40% of the 10 ns shift period. In
functional mode the scan ports carry nothing, and the nominal 400 ps keeps
their paths timed. The resets are bounded by ``set_max_delay 1250
-ignore_clock_latency`` to their synchronizers and have no hold check.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded
with 5 fF in the SDC.

In release 1.5's written SDC at 800 MHz the reference registers are
``u_miss.g_entry[6].node[0]$_DFF_P_/CLK`` for ``clk`` and
``u_apb.access_write_data[0]$_DFFE_PP_/CLK`` for ``pclk``, the same in both
modes of both revisions, since the revision keeps the base's clock tree. At
900 MHz they are ``u_req.slot_state[15]$_SDFFE_PP0P_/CLK`` and
``u_apb.access_address[0]$_DFFE_PP_/CLK``, again in both modes of both
revisions.

The lane's budgets are the project's own, derived from the top's, and
apply inside the tile.

=============================================== ===== ========= =========
lane ports                                      dir   func      shift
=============================================== ===== ========= =========
``fill_*``, ``cfg_il_depth``, ``rst_n``         in    400       4,000
``evt_*``, ``slot_free``, ``cnt_*``             out   400       4,000
``il_valid``, ``il_data``                       out   685       4,000
``il_credit``                                   in    560       4,000
``scan_in``                                     in    400       4,000
``scan_out``                                    out   400       4,000
=============================================== ===== ========= =========

The lane's 685 ps is the top's revised 625 ps plus 60 ps for the top's
port buffer strip, so the base lane already serves the revision. Its
reference register in release 1.5's written SDC at 800 MHz is
``u_group.slots[0].words[0].member_word[101]$_DFF_P_/CLK``, in both modes
of both revisions, and ``u_il.places[0].entry[100]$_DFF_P_/CLK`` at
900 MHz.

Clocks
------

======= ======== ======== =========== ================================
clock   port     func     shift       relation
======= ======== ======== =========== ================================
core    ``clk``  1,250 ps 10,000 ps   asynchronous to ``pclk``
APB     ``pclk`` 10 ns    10 ns       asynchronous to ``clk``
======= ======== ======== =========== ================================

Uncertainty is 38 ps for setup and 8 ps for hold on both clocks. Derates
are 5% early and late on cells and nets, and 10% on the SRAMs, which have
typical views only. The crossings between ``clk`` and ``pclk`` pass
two-flop synchronizers and a four-phase handshake. In the SDC they are
bounded by ``set_max_delay 1250 -ignore_clock_latency`` in both directions,
and their hold is not checked. A chip-level tool must keep the two clocks
asynchronous to each other.

The clock latency in release 1.5's 800 MHz timing models of the base,
read from the written Liberty as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of the clock pin (rising edge, 0 ps input
transition), in ps. The revision's models give the same figures.

======================= ============= ============= =============
arc                     slow          typical       fast
======================= ============= ============= =============
top ``clk``, min / max  218.5 / 289.4 165.6 / 222.4 135.8 / 186.0
top ``pclk``, min / max 48.9 / 55.5   36.4 / 42.5   29.4 / 35.1
lane ``clk``, min / max 116.1 / 166.8 87.5 / 126.0  71.3 / 103.9
======================= ============= ============= =============

At the largest tabulated input transition (300.2 ps) the top's ``clk``
latency at slow is 245.6 / 316.3 ps. The revision's slow model gives
91.7 ps at the lanes' clock pins to 303.9 ps at the latest register (its
latency report), as the base's does. The revision's clock tree is the
base's. Its clock arrivals are within 0.28 ps (slow) and 0.36 ps (fast) of
the base at every flop and macro clock pin at 800 MHz, and within 0.30 ps
and 0.20 ps at 900 MHz (the revision's clock check). Its request port
buffers stand 1.31 um from their pins on the mean and 1.35 um at most
(1.33 um at 900 MHz), in the request report of the same builds.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and may be asserted
and released at any time, with no timing relation to a clock at the pin.
Each passes a two-flop synchronizer in its own domain. Every flop of the
tile has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Assertion therefore also passes the synchronizer, and
the clock must run while the reset is held. The core registers are in
reset from the second ``clk`` edge after ``rst_n`` falls to the second
edge after it rises, and each lane one cycle later than the top
(*Rockrose-WFE tile: interface*, section *Timing of resets*). The APB
domain behaves alike on ``pclk``.

The core domain holds each of its resets visible to the APB domain on a
level (``u_apb.down``) until the APB domain returns it
(``u_apb.down_acknowledge``), each through a two-flop synchronizer, so the
APB domain sees every core reset, however short. An access in progress
when the reset is seen ends with ``pslverr`` and is never carried out
later. APB accesses can end with ``pslverr`` until 15 ``pclk`` cycles
after ``rst_n`` rises, or after ``presetn`` rises where that is later,
counting only cycles in which ``pclk`` runs (*Rockrose-WFE tile:
interface*, section *APB port*). Software must therefore expect
``pslverr`` on its first accesses after a core reset, and can read ``ID``
until a read ends without it, as the testbench does.

The outputs while the core is in reset and the behaviour of each domain's
reset alone are given in *Rockrose-WFE tile: implementation plan*, section
*Clocks, resets and modes*.

Scan
----

The tile has 12 scan chains on ``scan_in[11:0]`` and ``scan_out[11:0]``,
with ``scan_en`` high in shift mode and held low in functional mode. The
chains come from the flow settings (``chains {pclk 1 clk 3}`` at the top,
``{clk 2}`` in each lane) and are listed as inserted ports held by
``scan_en = 0`` in the sign-off configuration of both levels. Lengths are
those of the flow's scan stitching in release 1.5, the same at both grades,
as the scan checks of its sign-off build read them. The lane chains' route
through the top was read from the routed top database by tracing each lane
scan pin to the top's ports.

============ ====== ======= ======= ============================================
chain        clock  flops   inverts path
============ ====== ======= ======= ============================================
0            pclk   65      yes     top, ``scan_in[0]`` to ``scan_out[0]``
1            clk    1,270   no      top
2            clk    1,270   no      top
3            clk    1,269   yes     top
4, 6, 8, 10  clk    2,245   yes     lane n = 0 to 3, its chain 0
5, 7, 9, 11  clk    2,244   no      lane n = 0 to 3, its chain 1
============ ====== ======= ======= ============================================

Chain 4+2n+k enters at top ``scan_in[4+2n+k]``, runs through lane n's
``scan_in[k]`` and ``scan_out[k]``, and leaves at top
``scan_out[4+2n+k]``.

The top holds 3,874 scan flops and each lane 4,489 (``SDFH`` cells in the
final netlists), 21,830 in all, which agrees with the chain lengths. The
request port's skid register (33 flops) is stitched into the top's chains
1 to 3 with the rest of the top's core flops. The first stages of the
top's six two-flop synchronizers are on its chains too, and none ends a
chain. ASAP7's scan flop has only an inverted output, so a chain of odd
length inverts (the scan shift check). Each chain stays in one clock
domain.

Supplies
--------

============ ======== ===== ======================================================
level        net      layer pin shapes
============ ======== ===== ======================================================
top          VDD, VSS M7    19 vertical straps each, 0.544 um wide, at a 10.8 um
                            pitch, over the full height
lane         VDD, VSS M6    12 horizontal straps each, 0.288 um wide, at a 5.4 um
                            pitch
============ ======== ===== ======================================================

The shapes are read from each LEF's supply pins. The top routes signals on
M1 to M7 and the lane on M1 to M6, and the top's M7 straps join the lanes'
M6 supply pins. The chip's grid must reach the tile's M7 straps from M8,
because the abstract blocks M1 to M7.

The specification's 3% static IR drop is shared as 1.5% for the top and
1.5% for the lane, because their drops add (``ir_drop_pct`` in each
level's sign-off limits). The lane's worst rail dropped 0.48% (``VDD``;
``VSS`` 0.45%) and the top's 0.77% (``VDD``; ``VSS`` 0.48%) in release
1.5's sign-off of both revisions at 800 MHz, so the two add to 1.26%
(0.484% and 0.771% before rounding) against the specification's 3%. The
lane's workload power there is 24.17 mW, and the top counts each lane with
that figure of the lane's own run, for 142.0 mW in all. The drops were
computed with the specification's macro powers of 6 mW for each 256x128
SRAM, 4 mW for each 256x64 bank and 1.5 mW for each 32x46 SRAM, added to
the SRAMs' Liberty power, with ideal supplies at the level's own pins.

Port reading
------------

``handoff/port_reading.py`` compares, for each level, the names and
directions of the RTL module's ports with those of the LEF, the Liberty at
each corner and the final netlist's module header, and prints a verdict
line per view. ``make handoff-base`` and ``make handoff-eco`` stop when any
view differs. ``make bad-handoff-ports`` shows the reading failing on a
top LEF without ``req_ready``. The lines of the base are recorded in
*Hand-off views, first build*. In release 1.5 the reading passed for every
view of both revisions at both grades (``reports/port_reading.txt`` of each
folder).

Sign-off and listed misses
--------------------------

The hand-off folder carries the ``report.json`` of each level's sign-off
run and a verdict summary made from it. ``make handoff`` fails when a
level's report is missing, when it judged another design, or when the
GDS it judged is not the one handed off. A report of any verdict is
handed on as it stands, and ``MANIFEST.rst`` lists each verdict.

In release 1.5 every level of both revisions gave SIGNOFF PASS at both
grades, with no check left unrun and no miss listed (*make signoff of
release 1.5 at commit 2147085*). The lane passed 29 checks and the top 30
in the base, where ``frozen`` does not apply, and 30 and 31 in the
revision. ``antenna`` applies to no run, because the kit has no antenna
rules.

Not read
--------

No separate typical-corner extraction exists, crosstalk was not analysed,
and the timing model's handling of the clock crossings was not checked.
The revision's timing models were not compared with the base's line by
line.

900 MHz grade
-------------

Release 1.3 adds a 900 MHz grade of the same tile. ``make signoff-900``
writes its views to ``build/900/handoff/base/`` and
``build/900/handoff/eco/``, with the same files and manifest as above. For
chip integration the grade differs from the release in timing:

* Outline, macro places and every pin of the lane, the top and the revised
  top are release 1.2's, in name, layer, box and status (the grade places
  its pins from files written from release 1.2's routed layouts; the final
  DEFs were compared pin by pin). From release 1.5 the top of the
  release places its pins from the same file.
* The core clock is 1,111 ps in function mode. The port budgets are the
  same in ps, so each leaves less time inside the tile (implementation
  plan, *900 MHz grade*). The crossings between ``clk`` and ``pclk`` and the
  asynchronous resets are bounded by ``set_max_delay 1111`` in both modes.
* The macro powers of the limits scale by 9/8 with the clock. The lane
  draws 27.13 mW at the workload and the tile 159.3 mW, against 24.17 and
  142.0 mW at 800 MHz (the sign-off's power in release 1.5, an estimate).

The grade was first signed off in release 1.3. In *make signoff of
release 1.5 at commit 2147085* its four configurations gave SIGNOFF PASS,
its own checks passed, and both manifests read ``PASS tree: clean checkout
of commit 21470854a53646e8da91285fb2d61253601dadf8``. Its views are for
integration as the release's are, with the differences above.

Release 1.5
-----------

Release 1.5 builds the top of both grades from the RTL by the flow, in
place of release 1.4's tops, which were release 1.3's routed tops with the
skid register added by an ECO. The lanes are release 1.4's, and each
revision is made from its grade's new base by the same revision script.
For chip integration:

* The APB port sees every core reset, however short. An access that the
  reset cuts ends with ``pslverr`` and is never carried out later, and
  accesses can end with ``pslverr`` for a short window after the reset,
  given in section *Resets*.
* The request port behaves as in release 1.4. It may form one more request
  after ``req_ready`` falls and hold it in its skid register behind the
  presented one, and ``req_ready`` reaches only the port's own registers
  (*Rockrose-WFE tile: interface*, section *Request port*). Its input
  budget of 600 ps is unchanged.
* The outline, macro places, lanes and every pin are release 1.4's at
  both grades. The top places its pins from a file written from release
  1.2's routed top, and the revision fixes its request pins from x = 8.076
  um, since the pin placer would follow the new netlist.
* The top's scan chains have new lengths (section *Scan*).
* The base tops are new implementations, so their sign-off has no
  ``frozen`` check. Each revision's ``frozen`` check compares it with its
  own grade's base.
* The views of both revisions at both grades are built from the new tops
  and signed off (section *Sign-off and listed misses*).
