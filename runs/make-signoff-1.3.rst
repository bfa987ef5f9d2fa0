make signoff of release 1.3 at commit 43bc853
=============================================

Two clean clones of commit 43bc853, each with an empty build folder of its
own, ran one command each, one after the other, so that one whole sign-off
ran at a time:

* ``make signoff-900 SIGNOFF_JOBS=14`` (the 900 MHz grade, in
  ``build/900``), from 22:37 to 23:56 UTC on 2026-12-23;
* ``make signoff SIGNOFF_JOBS=14`` (release 1.2's design at 800 MHz),
  started at 23:56 UTC, when the first had ended.

Each built its levels from the RTL to GDS, ran the whole sign-off of the
base at both levels, the own checks, made the revision, ran its whole
sign-off at both levels and its own checks, built the hand-off views of both
revisions and last wrote its figures and pictures (``make records``). The
code is that of commit abc2f19; the commits after it change documents and
records only.

900 MHz grade
-------------

It took 4,733 seconds (78.9 minutes) on the wall clock and ended with exit
status 0. The machine's memory in use peaked at 17.9 GB (sampled every 30
seconds). Verdicts::

    SIGNOFF PASS wfe_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults

The worst items at 1,111 ps::

    wfe_lane_900     setup/func/SS  0.043849 ns, u_nodebuf.center_second[32]$_DFF_P_/QN to units[6].u_otu.distance[24]$_DFF_P_/D
    wfe_lane_900     hold/func/FF   0.007209 ns, stacks[0].u_stack.access_address[1]$_SDFF_PP0_/QN to stacks[0].u_stack.u_stack.u_macro/addr_in[1]
    wfe_top_900      setup/func/SS  0.15078 ns, req_ready to u_miss.queue_count[3]$_SDFF_PP0_/D
    wfe_top_900      hold/func/FF   0.006905 ns, rsp_valid to u_rsp.flit_valid$_SDFF_PP0_/D
    wfe_top_900_eco  setup/func/SS  0.14239 ns, rsp_valid to u_rsp.u_flit_gate.u_icg/ENA (the response input at 680 ps)
    wfe_top_900      slew/func/SS   0 pins over; worst u_unpack.record_data[81]$_DFF_P_/SE 0.1691 ns (at most 0.32)
    wfe_top_900      ir             0.872 % (at most 1.5), 6.1 mV at u_lane0 (132.638, 259.517)
                                    0.53957 % (at most 1.5), 3.78 mV at u_lane0 (132.638, 259.133)
    wfe_lane_900     ir             0.47086 % (at most 1.5), 3.3 mV at clkbuf_macro_1 (24.408, 52.11)
                                    0.58857 % (at most 1.5), 4.12 mV at clkbuf_macro_1 (24.408, 52.38)

The scan-enable slew that failed both tops on commit 0df4599 (354.7 ps at
``u_req.req_data[48]``, *make signoff of release 1.3 candidate 0df4599*)
is gone: the worst scan-enable slew of the top is now 169.1 ps. The
``record`` check passed at all four configurations, so the figures that the
``--only`` runs of the rebuilt tops had written came out again; ``make
records`` changed one figure, the top's power, from 159.893 to 159.892 mW,
and drew the four pictures of the grade again unchanged.

Every own check passed:

* floorplan of both levels (lane utilization 53.8% at the floorplan, 53 +-
  1%), scan shift of the placed and final netlists (4,489 lane flops, 21,791
  in the tile), four-state, Vt mix (SLVT 5.0% of the lane's cells, 4.9% of
  the top's, 5.0% of the tile's; limit 35%);
* flat timing of the tile at 1,111 ps in both modes at SS and FF, base and
  revision: setup +36.7 ps, hold +9.0 ps at FF, shift setup +317.3 ps, skew
  29.1 ps, insertion delay 333.4 ps (late arrival);
* revision clocks (0.24 ps slow, 0.16 ps fast, against 5 ps), disturbance
  (66 moved of 24,769 instances of the top, 0.27%; 0 of the lane; clock
  trees unchanged) and pins (request pins at x 8.064 to 33.048 um, the
  other 890 pins of the top and the 322 of the lane as the base).

Both hand-off manifests read ``PASS tree: clean checkout of commit
43bc853f6198cf7a50af76ce5ef1e22f1e33e6ed``, with the four SIGNOFF PASS
verdicts and both port readings passing.

800 MHz
-------

It took 4,870 seconds (81.2 minutes) on the wall clock and ended with exit
status 0. Beside it ran only light work: the project's own probes of the
grade's control mutant 106 in the simulators (one build of the top bench)
and one sign-off run of the top's lock, design, bench and coverage checks
alone (``-j 2``), all on the RTL. The machine's memory in use peaked at
18.2 GB. Verdicts::

    SIGNOFF PASS wfe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each ``record`` check passed, and ``make records`` wrote
``runs/signoff.csv`` and the three pictures again exactly as committed:
release 1.2's figures were reproduced to the last digit (lane setup
+89.7 ps, hold +5.8 ps, 24.219 mW; top setup +194.7 ps, hold +9.2 ps,
142.06 mW). Every own check passed: floorplan, scan shift of the placed and
final netlists, four-state, Vt mix (SLVT 2.9% lane, 0.1% top, 2.3% tile),
flat timing of the tile (setup +80.4 ps, hold +8.6 ps at FF, shift setup
+438.8 ps, skew 59.9 ps, insertion 358.4 ps) for the base and the revision,
and the revision's clocks (0.27 ps slow, 0.17 ps fast), disturbance (66 of
24,914 instances of the top) and pins. Both hand-off manifests read ``PASS
tree: clean checkout of commit 43bc853f6198cf7a50af76ce5ef1e22f1e33e6ed``.

The two grades side by side
---------------------------

The sign-off's figures of this record's two runs; the tile's from the own
flat timing.

=============================== ====================== ======================
figure                          800 MHz (1,250 ps)     900 MHz (1,111 ps)
=============================== ====================== ======================
verdicts                        PASS at all four       PASS at all four
lane setup at SS, hold at FF    +89.7 ps, +5.8 ps      +43.8 ps, +7.2 ps
top setup at SS, hold at FF     +194.7 ps, +9.2 ps     +150.8 ps, +6.9 ps
revised top setup at SS         +194.7 ps              +142.4 ps
tile flat setup, hold at FF     +80.4 ps, +8.6 ps      +36.7 ps, +9.0 ps
tile skew, insertion delay      59.9 ps, 358.4 ps      29.1 ps, 333.4 ps
lane power (workload, TT)       24.22 mW               27.28 mW
tile power (workload, TT)       142.1 mW               159.9 mW
static drop, lane (VDD, VSS)    0.49%, 0.45%           0.47%, 0.59%
static drop, top (VDD, VSS)     0.77%, 0.48%           0.87%, 0.54%
SLVT share: lane, top, tile     2.9%, 0.1%, 2.3%       5.0%, 4.9%, 5.0%
cells: lane, top (sign-off)     15,340, 12,476         16,111, 12,518
mutants caught, top: all, ctrl  29 of 30, 20 of 20     29 of 30, 19 of 20
wall time of the run            81.2 minutes           78.9 minutes
=============================== ====================== ======================

The grade's hold margins at FF (+7.2 ps lane, +6.9 ps top) lie under the
flow's own repair margins (15 ps in the grade's lane, 10 ps at the top), as
*900 MHz grade* (Hold margin) explains. The surviving control mutant of
the grade's top is treated in *900 MHz grade* (Mutants).
