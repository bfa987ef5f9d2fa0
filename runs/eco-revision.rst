Revision for the revised chip floorplan
=======================================

The revised chip floorplan moves the request bus (``req_valid``,
``req_ready``, ``req_data``) to the west third of the south edge, raises the
response input delay to 680 ps and the interaction-list output delay to
625 ps. The revision is made by a script on a copy of the frozen routed
top. The base's RTL, constraints and scripts stay as they are, and no patch
to the RTL or the tests was needed, so ``eco/`` holds no patch.

Work list
---------

Timed with the revision's budgets, the routed base fails no path at the top
or flat (runs: *Reading of the base before the freeze*). The response
register sits at its pins, and the lane was budgeted with the revised
625 ps from the start (plan, Timing budgets). The lane's budgets derived
from the top's revised ones are therefore its base budgets, and the lane's
revision is a copy of its base database, signed off under the revision's
configuration.

The work list is the request bus alone. Its 66 pins leave the west edge
(M4, 16.0 to 23.9 um from the south-west corner) for the south edge.

Script
------

``eco/top.tcl`` reads the base's routed database and parasitics with the
revision's constraints, removes the fill and opens an incremental global
route. It places the 66 pins on M5 at 0.384 um (eight tracks) in their old
order, south to north becoming west to east, centred on their port buffers:
x = 8.08 to 33.04 um, well within the west third (84 um). Each port buffer
is set beside its pin with every other cell locked, and the legalizer moves
only those 66. The 132 nets on the buffers' pins lose their wires and are
routed again, globally and then in detail by the base flow's own routing,
fill and final stages, which also extract the parasitics and write the GDS.

================================= ================ ================
figure                            base             revision
================================= ================ ================
request pins                      west edge, M4    south edge, M5
pins outside the request bus      888              888, unchanged
instances moved                   --               66 port buffers
instances added, removed, resized --               0
nets routed again                 --               132
router violations                 0                0
port buffer to pin (median, max)  29.2, 32.3 um    30.1, 39.6 um
setup, ``req_valid``/``req_data`` +374.5 ps        +368.1 ps
setup, ``req_ready``              +230.6 ps        +226.6 ps
setup, response (680 ps)          +277.3 ps        +277.3 ps
setup, interaction lists (625 ps) +356.4 ps        +356.4 ps
worst setup of the top (slow)     +202.9 ps        +202.9 ps
worst hold of the top (fast)      +12.2 ps         +12.2 ps
================================= ================ ================

Both columns are timed with the revision's constraints, from the flow's
extraction. The whole layout stage takes under a minute.

The legalizer could not keep the port buffers beside the new pins: the
rows along the south edge are full of locked cells, so the buffers landed
25 to 40 um north of them, about as far as they stood from the old pins.
Their paths keep over 200 ps of slack, so no cell was unlocked to make
room.

Revised budgets in the sign-off
-------------------------------

The revision's sign-off configuration must judge the revised budgets, not
the base's. With the base's functional constraints (500 ps) put under it by
``tests/cases/signoff/revision_base_budgets.sed``, its ``sdc`` check must
fail. Two first configurations included the locked limits and added the
revised port entries, once after them and once in a file included ahead of
them. Both passed the base's constraints (``sdc`` 23 of 23 items), so the
locked 500 ps entries were the ones judged. The configuration now includes
the locked limits as ``eco/limits.sed`` rewrites them, with exactly the two
budgets changed, and make checks that both changed. With the base's
constraints it fails as it should::

    FAIL  sdc          21 of 23 items passed, 809 s
            fail input_delay/func: rsp_data[0], rsp_data[100], rsp_data[101] and 254 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.68)
            fail output_delay/func: il0_data[0], il0_data[100], il0_data[101] and 489 more: [0, 0.5] ns against the mean clock arrival at SS (min at most 0, max at least 0.625)

The ``[frozen]`` table of the revised top starts from the base's routed
DEF (the sign-off's own database reader is older than the router's) and
keeps the ports, netlist, clock tree, logic, outline and every pin but the
request bus. Its check passed 7 of 7 items. Pin order is not kept, because
the request pins leave the west edge and ``rsp_data[0]`` gets a new
neighbour there. The lane's revision is a byte copy of its base, which the
frozen check refuses as its own start, so its table starts from the base's
final netlist and keeps the ports, netlist, clock tree and logic (4 of 4
items). Its placement and pins are held by the revision's own checks.

Sign-off and own checks
-----------------------

In *make signoff of both revisions, commits d57a2be and f3e2549* the
revision's sign-off gave SIGNOFF OPEN at both levels, for the lane's listed
outline goal alone. Its own checks passed: the clock arrivals moved by
0.50 ps at most (slow) and 0.28 ps (fast) at the top and not at all in the
lane, 66 of the top's 25,851 instances were moved (0.26%) and none added,
removed or resized, with the 257 clock-tree cells unchanged, and every pin
but the request bus equals the base.
