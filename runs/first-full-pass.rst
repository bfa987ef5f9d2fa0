First full pass
===============

Both levels were taken from the RTL to GDS with scan, clock trees, routing
and fill, and the whole sign-off ran at each level in both modes at the
slow, typical and fast corners. The lane runs first, since the top reads
its LEF, its Liberty views (one corner a session) and its GDS.

Flow
----

The final reports of the layout stages (``build/<level>/reports``), setup
at the slow corner and hold at the fast one, as the flow estimates them:

=========== ======= ======= ======= ========= ======== ========== ====== =====
level       stage   setup   hold    hold      cells    cell area  util.  DRC
                    (ps)    (ps)    buffers            (um2)
=========== ======= ======= ======= ========= ======== ========== ====== =====
lane        placed  +90.8   +25.2   0         16,446   2,980      31.8%  --
lane        final   +78.7   +7.5    773       17,394   3,104      32.6%  0
top         placed  +53.0   +24.1   0         17,600   2,747      68.3%  --
top         final   +150.8  +9.7    1,179     17,461   2,730      68.2%  0
=========== ======= ======= ======= ========= ======== ========== ====== =====

Global routing left no edge short of tracks at either level; 1 gcell edge
of the lane and 8 of the top stayed over the adjusted capacity (0.25 on M2
to the top layer), all with free tracks. Detailed routing finished with 0
violations and 0 antenna violations at both levels. The top's utilization
counts the four lanes as macros.

The first attempt gave a clock buffer and its net the same name
(``clkbuf_macro_N``), and likewise the scan-enable tree's buffers. The
final netlists then could not be read back, and the sign-off's rtl,
structure, crossings, equiv, power, ir and gatesim checks stopped at the
netlist. Each inserted net now takes a name of its own (``..._net``).

Sign-off
--------

The first whole lane run failed two checks:

* ``structure``: the six spare bits of ``il_data`` (127:122) are constant
  outputs. The entry format holds them at zero, and they are listed under
  ``[[allow]]`` with that reason.
* ``mutants``: 25 of 30 caught, against 26. The lane testbench and the
  ``edges`` case were written for the survivors (see the testbench's
  notes), which brought the lane to 28 of 30 and 20 of 20.

The first whole top run passed every check but ``levels``, which reads the
lane's run and found that FAIL. Its crossings had been listed beforehand
from a run of the crossings check alone, and the APB inputs that no
register reads were listed under ``[[allow]]``.

Worst items of the passing runs (``make signoff``)::

    wfe_lane slack setup/func/SS   0.087999 ns, u_group.operand[368] to units[7].u_otu.distance[23]
    wfe_lane slack hold/func/FF    0.007484 ns, stacks[0].u_stack.spill_data[6] to the stack macro's wd_in[6]
    wfe_lane ir    drop/VSS        1.1019 % (at most 1.5), 7.71 mV at stacks[1].u_stack.u_stack.u_macro
    wfe_lane clocks port_skew/func/SS/clk 0.0084712 ns (at most 0.0625)
    wfe_top  slack setup/func/SS   0.16573 ns, u_rsp.echo_seen to u_unpack.record_data[47]
    wfe_top  slack hold/func/FF    0.009507 ns
    wfe_top  ir    drop/VSS        0.698 % (at most 1.5), 4.89 mV at u_lane0
    wfe_top  clocks port_skew/func/SS/clk 0.015603 ns (at most 0.0625), 0 of 365 port registers over

Not checked, or checked in part
-------------------------------

* The sign-off's DRC deck ran on sampled windows (36 of 162 in the lane,
  213 of 1,064 in the top); markers of the rules that stock blocks also
  break are not judged.
* The kit has no LVS deck: the GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The SRAMs are black boxes taken
  as their LEF pins, and the lanes in the top are traced to their pins.
* Paths that touch an SRAM rest on its typical-only view, and power and IR
  drop on the macro powers of the specification. They are estimates.
* The top is timed by the lane's Liberty views. The tile's flat timing is
  the own check of *Flat timing of the tile*.
* The lane's rtl check proved 13,745 of 13,881 compare points, and 136
  (sums in the test units) rest on 20,000 random cycles.
