Lane power and static drop from the sign-off
============================================

The lane (``wfe_lane``) holds its node buffer in two ``fakeram_256x64``
banks and its stacks in two ``fakeram_32x46``. The lane limits now name a
power for each of these macros alone (4.0 mW a bank, 1.5 mW a stack), so the
sign-off computes the lane's workload power and its static drop. Both checks
were run on the routed lane of release 1.1 (commit cce7ac9, the build of its
``make signoff``) with the corrected limits, as ``signoff run
signoff/wfe_lane.toml --only power,ir -j 4`` with an output folder of its
own. The layout is unchanged, so these are the figures of release 1.2's lane
as well, until its own ``make signoff`` repeats them.

Result
------

Both checks passed. Each failed only on its row of the pending list, which
the run asked to remove::

    FAIL  power        3 of 4 items passed, 466 s
            fail pending/*: nothing fails under the pending row wfe_lane*:power: remove the row
    FAIL  ir           2 of 3 items passed, 525 s
            fail pending/*: nothing fails under the pending row wfe_lane*:ir: remove the row
            note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
    figures: power_mw=24.219

The workload is the sign-off's own (35.8 us of the lane's bench, at the
typical corner and 0.7 V):

================================================= ===============
figure                                            value
================================================= ===============
total power                                       24.219 mW
macros, powers from the limits (2 x 4.0, 2 x 1.5) 11.000 mW
macros, Liberty (internal and leakage)            9.150 mW
macros together                                   20.150 mW
standard cells                                    4.069 mW
of which clock network                            1.032 mW
leakage (cells and macros)                        0.541 mW
drop of VDD (worst node)                          0.49% (3.40 mV)
drop of VSS (worst node)                          0.45% (3.17 mV)
limit of each rail                                1.5%
================================================= ===============

The worst node of each rail is a cell near the lane's middle (``VDD`` at a
filler at 51.03, 39.15 um, ``VSS`` at the clock buffer ``clkbuf_leaf_0_clk``
beside it). The macros' nodes drop at most 2.77 mV (``VDD``) and 2.76 mV
(``VSS``), both at the stack ``stacks[1]``. No change to the grid is needed.

The stand-in check of release 1.1
---------------------------------

Release 1.1 judged the lane's drop with an own check in the router, because
the sign-off could not. On the same layout it read 0.81% and 0.88%. Both
checks were given the same inputs, which was confirmed from their logs and
node files:

* the same instance powers (the sign-off's ``power/instances.tsv``) plus the
  same macro powers, 24.219 mW in both;
* the same sheet and via resistances from M1 to M7 (M1 1.268, M4 0.487,
  M6 0.380 ohm a square, V1 17.2 and V6 8.2 ohm), read from both sessions;
* the same sources, the lane's twelve M6 pin shapes of each rail;
* the same 103,405 nodes at the same places, one for each instance,
  including one node for each macro.

======================== ================= ================= =================
rail and nodes           own check (mV)    sign-off (mV)     ratio
======================== ================= ================= =================
VDD, worst macro node    5.66              2.77              2.04
VDD, worst cell node     4.47              3.40              1.31
VSS, worst macro node    6.17              2.76              2.24
VSS, worst cell node     4.06              3.17              1.28
======================== ================= ================= =================

The excess therefore comes from the solvers themselves, mostly at the
macros' nodes. The router's solver warns that part of each stack's supply pin
metal (14.3% of its area) is joined by no wire or via, and it draws each
macro's whole current at one node of its pin. The sign-off's solver, from the
same node, gives half the drop there. How the two solvers join a macro pin's
metal to the grid is not documented in their output, so the exact mechanism
is not established. On release 1.0's lane the same pattern showed: the own
method read 1.84%, all of it at a stack's node, where the sign-off gave
1.10%. The stand-in was thus conservative by a factor of 1.3 at the cells
and about 2 at the macros.

The own check has left ``make signoff``, since the sign-off now makes that
check. It stays buildable at commit cce7ac9.

Not checked
-----------

The drop is static. No dynamic or vectorless analysis was run, and the
macros' currents come from the limits and their Liberty, not from a model of
the memories.
