Lane hold margin from global route to sign-off
==============================================

The lane (``wfe_lane``) repairs hold with a margin of 10 ps at both corners,
once after the clock tree on the placement estimate and last at global route
on the global route estimate. Release 1.1's lane (commit cce7ac9) ended at
+8.6 ps at FF in the flow's final timing and at +5.8 ps at FF in its
sign-off, in both modes. This record follows the sign-off's worst ends at FF
back to the last repair and states where the margin went. Every figure comes
from release 1.1, commit cce7ac9.

Method
------

The ends are the 36 whose hold slack at FF lies under 10 ps in the
sign-off's timing of the function mode. The shift mode gives the same 36
with the same slacks. Each end was timed at FF in three sessions with the
flow's setup, libraries and constraints, 4 threads each:

* ``5_1_groute`` with the global route estimate, as the last repair saw it,
* ``6_final`` with the flow's own extraction (``6_final.spef``),
* ``6_final`` with the sign-off's extraction for FF.

The fourth figure is the sign-off's own slack, read from its timing report.
Each change of slack is split into the clock arrivals (launch less capture),
the cell and the wire delays of the data path, and the hold check (hold time
and reconvergence credit). A wire delay is the delay at an input pin. The
sessions run with
``make -f runs/hold/hold.mk BUILD=<build> THREADS=4 lane-hold-margin``, and
``runs/hold/lane_margin.py`` generates the figures of the tables below from
their path reports and from the two extractions.

Result
------

The twelve worst ends at sign-off:

========================================== ====== ====== ======== ========
end                                        global final  sign-off sign-off
                                           route  (ps)   SPEF     (ps)
                                           (ps)          (ps)
========================================== ====== ====== ======== ========
``u_fill.word_data[38]`` D                 +14.3  +10.5  +8.8     +5.8
``u_fill.word_index[1]`` D                 +15.9  +10.9  +8.9     +5.8
``u_fill.word_data[44]`` D                 +12.2  +9.9   +9.8     +6.7
``u_fill.word_data[34]`` D                 +12.7  +10.3  +10.4    +7.4
``u_group.operand[26]`` D                  +10.4  +8.6   +7.8     +7.8
``u_fill.word_data[26]`` D                 +11.9  +11.2  +10.8    +7.8
``u_fill.word_data[25]`` D                 +12.3  +11.8  +11.1    +8.1
``stacks[1]`` macro ``addr_in[0]``         +11.4  +9.6   +8.1     +8.1
``stacks[0]`` macro ``addr_in[2]``         +13.5  +9.6   +8.2     +8.2
``u_fill.word_data[24]`` D                 +12.0  +12.2  +11.3    +8.2
``u_il.credit`` D                          +11.8  +12.1  +11.3    +8.2
``u_group.operand[21]`` D                  +10.8  +9.0   +8.6     +8.6
========================================== ====== ====== ======== ========

The ends fall into three groups: the ports into the fill registers and the
credit register (9), the group's operand registers (17), and the write data
and address pins of the stacks and banks (10). Median changes at FF, in ps
(a median of a sum is not the sum of the medians):

=============================== =========== ============== ==========
step and part                   port inputs group operands macro pins
=============================== =========== ============== ==========
slack at global route           +12.3       +11.1          +13.1
to the flow's extraction        -1.8        -1.8           -2.4
of which clock arrivals         +0.3        -1.1           -0.5
of which data cells             -1.1        -0.3           -0.8
of which data wires             -0.3        -0.1           +0.0
of which the hold check         +0.1        -0.3           -0.8
to the sign-off's extraction    -0.7        -0.6           -1.1
of which clock arrivals         +0.2        -0.1           -0.4
of which data cells             -0.5        -0.6           -0.9
of which data wires             +0.0        +0.0           +0.0
to the sign-off's own timing    -3.0        -0.1           -0.0
slack at sign-off               +7.8        +9.2           +9.7
=============================== =========== ============== ==========

Clocks
~~~~~~

From the global route estimate to extraction both clock arrivals fall by
about 9 ps at FF (launch -9.3 ps, capture -8.2 ps over all 36 ends), because
the estimate prices the clock wires longer than the router builds them. The
two sides largely cancel and leave a median of -0.9 ps. Global routing
reported 176,479 um of wire and detailed routing 135,680 um. From the flow's
extraction to the sign-off's the clock arrivals move by less than 0.7 ps.

Data paths
~~~~~~~~~~

The data paths lose mostly in cell delay, since a cell drives less wire than
the estimate gave it. The worst end shows it most. The repair after the tree
resized the port buffer of ``fill_data[38]`` (``input1026``) from ``BUFx4``
to ``HB2xp67``, which now drives the wire from the pin to the register.
Its load and delay at FF:

========================= ========== ==========
parasitics                load (fF)  delay (ps)
========================= ========== ==========
global route estimate     7.72       38.4
flow's extraction         6.29       34.3
sign-off's extraction     5.68       32.4
========================= ========== ==========

So this one cell gives up 6.0 ps between the last repair and the sign-off's
extraction. Three of the lane's 148 port buffers ended as hold cells.

Reference register
~~~~~~~~~~~~~~~~~~

The lane's port budgets count from the register nearest the mean clock
arrival, which the constraints pick when they are read. The flow's stages
read the constraints before any parasitics and count the fill and credit
ports from ``u_fill.hold_data[0]``. The sign-off reads them after its
extraction and counts from ``u_il.places[1].entry[30]``, whose clock arrives
3.0 ps earlier at FF. Every port end therefore loses 3.03 to 3.08 ps in the
sign-off's own timing, and the register and macro ends move by 0.06 ps at most.
The sign-off's report of the worst end reads (ns)::

    0.0927 ^ u_il.places[1].entry[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0934 v fill_data[38] (in)
    0.1258 v input1026/Y (HB2xp67_ASAP7_75t_L)
    0.1293 v u_fill.word_data[38]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.1119 ^ u_fill.word_data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0058   slack (MET)

With the sign-off's extraction the flow's session puts ``u_fill.hold_data[0]``
at 95.76 ps and the same end at +8.8 ps.

Routing and extraction
~~~~~~~~~~~~~~~~~~~~~~

Detailed routing made the wires that both extractions read. It moved no
cell (the components of ``5_1_groute`` and ``5_2_route`` are the same), and
the fill stage added 84,569 filler cells but changed no net. The nets and
special nets of ``5_2_route``, ``5_3_fill`` and ``6_final`` are identical,
the clock nets included. On these wires the sign-off's extraction gives
8.1% less capacitance than the flow's (20.79 against 22.62 pF in all, 1.46
against 1.61 pF on the clock nets) and 2% more resistance. Less load makes
the cells faster, which shortens the data paths by 0.6 ps (median) to
1.9 ps.

Where the margin went
~~~~~~~~~~~~~~~~~~~~~

Three ends show the range: the worst at sign-off, the one that lost most,
and the flow's own worst at FF.

=============================== ================= ================= ===============
step (ps)                       ``fill_data[38]`` ``fill_index[1]`` ``operand[26]``
=============================== ================= ================= ===============
slack at global route           +14.3             +15.9             +10.4
to the flow's extraction        -3.8              -5.0              -1.8
of which clock arrivals         +0.8              -3.9              -0.9
of which data cells             -4.2              -3.6              -0.5
of which data wires             -0.1              +2.1              -0.1
of which the hold check         -0.3              +0.3              -0.3
to the sign-off's extraction    -1.7              -1.9              -0.7
to the sign-off's own timing    -3.0              -3.1              -0.1
slack at sign-off               +5.8              +5.8              +7.8
=============================== ================= ================= ===============

Over the 36 ends the loss from the global route estimate to the sign-off
has a median of 3.1 ps, and the part from the parasitics alone a median of
2.4 ps. The
largest loss is 10.0 ps at ``fill_index[1]``, 7.0 ps from the parasitics
and 3.1 ps from the reference register. At ``fill_data[38]`` almost all of
the data cells' loss is the port buffer's. An end that the repair leaves at
the margin, as it nearly left ``operand[26]``, keeps 7 to 8 ps at the
median drift.

Change indicated
----------------

No change was made. The reports support a change in how the port budgets'
reference register is picked, and failing that, a larger margin for the
lane's port ends.

The reference register should be picked with the parasitics that the stage
times with, that is, with the constraints read again after the parasitics
are estimated or read. The flow's port hold checks would then count from
the register that the sign-off counts from, and the last repair would have
seen the nine port ends 3 ps lower and covered them. The same pick moved
the top's response ends by about 6 ps between two builds (*Hold buffers of
the top by class*, Release 1.1). An estimate is not the sign-off's
extraction, so the flow's pick can still differ from the sign-off's by a
register. A later or earlier reference also moves setup on the same ports
by as much.

As the flow stands, the largest drift seen (10.0 ps) equals the 10 ps
margin, so an end with that drift that the repair left exactly at the
margin would reach 0 ps at sign-off. With the reference picked as above the
largest drift from the parasitics alone is 7.0 ps, which leaves 3.0 ps. If
the pick is kept, the drift seen calls for about 3 ps more margin on the
lane. The sign-off met hold at +5.8 ps because the ends with the largest
drift had been left 4 to 6 ps above the margin. The port buffers that the
hold repair turns into hold cells carry the estimate's error on their wire
in full (6.0 ps at ``input1026``). They were left as they are.

Not checked
-----------

The sign-off was not run for this record. Its slacks and its reference
register were read from its timing report, and its extraction from its
parasitics. Why its extraction gives less capacitance than the flow's on the
same wires was not established. Only the ends under 10 ps at FF were
followed, and the slow corner (+24.4 ps at sign-off) was not. The sessions
at global route time the database after the repair, since the repair's own
view before it is not kept. The sign-off's timer differs from the flow's by
0.01 to 0.06 ps on register paths. On the port paths this part cannot be
told apart from the reference register's.
