make signoff of release 1.4 at commit 5ed3f9a
=============================================

Two clean clones of commit 5ed3f9a, each with an empty build folder of its
own, ran one command each:

* ``make signoff-900 SIGNOFF_JOBS=14`` (the 900 MHz grade, in
  ``build/900``), from 17:05 to 19:27 UTC on 2026-12-24;
* ``make signoff SIGNOFF_JOBS=14`` (800 MHz), from 19:09 to 21:10 UTC,
  started while the first was signing off its revision. Its layout steps
  overlapped that run; its own sign-off runs began after the first had
  ended, so one whole sign-off ran at a time.

Each built release 1.3's top from release 1.3's RTL (taken from commit
43bc853), the lanes from the RTL, made the ECO'd top (``make skid-top``),
ran the whole sign-off of the base at both levels, the own checks (with the
ECO's proof, clock check, request cone and request report), made the
revision from the ECO'd base, ran its whole sign-off at both levels and its
own checks, built the hand-off views of both revisions and last wrote its
figures and pictures (``make records``). A first start of the grade's run,
on commit bed9632, was stopped after 12 minutes when CI showed the request
cone check starting before the patched netlist existed (fixed in
5ed3f9a); nothing of it was kept.

900 MHz grade
-------------

It took 8,550 seconds (142.5 minutes) on the wall clock and ended with exit
status 0. The machine's memory in use peaked at 20.8 GB (sampled every 30
seconds, the 800 MHz run's layout included). Verdicts::

    SIGNOFF PASS wfe_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_900: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_900_eco: 31 passed; not applicable: antenna, rebuilt, faults

``frozen`` now runs at the base top, against release 1.3's routed top. The
worst items at 1,111 ps::

    wfe_lane_900     setup/func/SS  0.043849 ns, u_nodebuf.center_second[32]$_DFF_P_/QN to units[6].u_otu.distance[24]$_DFF_P_/D
    wfe_lane_900     hold/func/FF   0.007209 ns, stacks[0].u_stack.access_address[1]$_SDFF_PP0_/QN to stacks[0].u_stack.u_stack.u_macro/addr_in[1]
    wfe_top_900      setup/func/SS  0.15447 ns, u_csr.counters[704]$_SDFFE_PP0P_/QN to u_csr.counters[735]$_SDFFE_PP0P_/D
    wfe_top_900      hold/func/FF   0.007315 ns, rsp_valid to u_rsp.flit_valid$_SDFF_PP0_/D
    wfe_top_900_eco  setup/func/SS  0.14428 ns, rsp_valid to u_rsp.u_flit_gate.u_icg/ENA (the response input at 680 ps)
    wfe_top_900      slew/func/SS   0 pins over; worst u_unpack.record_data[81]$_DFF_P_/SE 0.1691 ns (at most 0.32)
    wfe_top_900      ir             0.86929 % (VDD), 0.53786 % (VSS) (at most 1.5)
    wfe_top_900      mutants        all 29 of 30, control 20 of 20 (mutant 106 caught)
    wfe_top_900      coverage       lines 99.747 %, branches 99.523 %

Release 1.3's worst setup path of the grade's top, ``req_ready`` to
``u_miss.queue_count[3]`` at +150.8 ps, is gone: the top's worst setup is
now a counter at +154.5 ps. The ``record`` check passed at all four
configurations. ``make records`` changed the top's power from 159.919 to
159.575 mW and the lane's from 27.280 to 27.194 mW, and the lane's and the
top's bench cycles to 29,598, since the workload run of the new bench is
longer; it drew the grade's pictures again.

The ECO (``frozen``): 308 cells added, 8 removed, 2 resized, 2 moved, 467
nets rerouted. The revision against the new base: 66 cells moved, nothing
else (own disturbance check, 0.263% of 25,069 instances).

Every own check passed:

* floorplan, scan shift of the placed and final netlists (21,824 flops in
  the tile), four-state and Vt mix of both levels;
* flat timing of the tile at 1,111 ps in both modes at SS and FF, base and
  revision: setup +36.7 ps, hold +9.0 ps at FF, shift setup +317.2 ps;
* request cone on the synthesized, placed and final netlists (36
  endpoints, farthest 36.2 um) and on the revision (40.6 um);
* ECO clocks on the placed database, at most 2.67 ps (SS) and 2.08 ps (FF)
  for existing flops, and on the final one 2.51 and 1.90 ps; skew and
  insertion as in release 1.3;
* the ECO's equivalence proof (EQUIVALENT) and the request report:
  ``req_ready`` +163.3 ps (release 1.3: +146.4 ps), request outputs
  +218.1 ps (+232.6 ps), slow corner;
* revision clocks (0.29 ps at SS, 0.17 ps at FF), disturbance and pins;
* both hand-off manifests read ``PASS tree: clean checkout of commit
  5ed3f9a80edc0c49f16401c45951f8760b44b1dc``.

800 MHz
-------

It took 7,296 seconds (121.6 minutes) on the wall clock, from 19:09 to
21:10 UTC, and ended with exit status 0. Memory in use peaked at 20.8 GB
over both runs. Verdicts::

    SIGNOFF PASS wfe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The worst items at 1,250 ps::

    wfe_lane     setup/func/SS  0.089703 ns, u_group.operand[352]$_DFF_P_/QN to units[7].u_otu.distance[12]$_DFF_P_/D
    wfe_lane     hold/func/FF   0.005779 ns, fill_data[38] to u_fill.word_data[38]$_DFF_P_/D
    wfe_top      setup/func/SS  0.19473 ns, u_rsp.flit_valid$_SDFF_PP0_/QN to u_unpack.record_data[15]$_DFF_P_/D
    wfe_top      hold/func/FF   0.009232 ns, u_csr.counters[229]$_SDFFE_PP0P_/QN to u_cache.pending_slot[0]$_DFF_P_/SI
    wfe_top      slew/func/SS   0 pins over; worst u_miss.g_entry[7].u_entry_gate.u_icg/SE 0.1674 ns (at most 0.32)
    wfe_top      ir             0.76929 % (VDD), 0.477 % (VSS) (at most 1.5)
    wfe_top      mutants        all 29 of 30, control 20 of 20
    wfe_top      coverage       lines 99.747 %, branches 99.523 %

The ``record`` check passed at all four configurations. ``make records``
changed the top's power from 142.127 to 141.726 mW, the lane's from 24.219
to 24.118 mW (the new bench's workload run), and the bench cycles to
29,059, and drew the top's pictures again.

The ECO (``frozen``): 282 cells added, 6 removed, 1 resized, 2 moved, 396
nets rerouted. The revision against the new base: 66 cells moved (0.262%
of 25,190 instances), clock tree unchanged.

Every own check passed, among them: flat timing of the tile at 1,250 ps
(setup +80.4 ps, hold +8.6 ps at FF, shift setup +438.8 ps); scan shift of
the final netlists (21,824 flops); request cone (36 endpoints, farthest
37.1 um; 41.5 um in the revision); ECO clocks (existing flops at most 2.52
ps at SS and 1.54 ps at FF placed, 3.50 and 2.31 ps final); the ECO's
equivalence proof; the request report (``req_ready`` +305.5 ps, release
1.3 +224.3 ps; request outputs +373.4 ps, +379.6 ps); revision clocks
(0.25 ps at SS, 0.17 ps at FF), disturbance and pins. Both hand-off
manifests read ``PASS tree: clean checkout of commit
5ed3f9a80edc0c49f16401c45951f8760b44b1dc``.

Not run again for release 1.4: the flat skew and insertion figures of the
README's targets table, which are release 1.3's.
