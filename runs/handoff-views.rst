Hand-off views, first build
===========================

``make handoff`` built the hand-off folders of both revisions from the
build of 22 December (``build/wfe_lane/6_final`` written at 15:18 and
``build/wfe_top/6_final`` at 21:36, the top at 1.5:1 of *Top outline trial
at 1.5:1*), at commit a58b776 with the hand-off scripts not yet committed.
The revision's routed top did not exist, so ``build/eco/wfe_top/`` held a
copy of the base's five ``6_final`` files, and the revision's folder shows
that its targets work, not what the revision is. No sign-off run was in
the build, and the first run of each target stopped with::

    FAIL sign-off wfe_lane: no report build/signoff/wfe_lane/report.json; its level has no sign-off run to hand off
    FAIL sign-off wfe_top: no report build/signoff/wfe_top/report.json; its level has no sign-off run to hand off

The folders were then completed against hand-made reports in the scratch
build, each with the verdict ``FAKE`` and the hash of the GDS that it
stands for, so the sign-off copies in them are not results.

Each folder holds 30 files and 419 MB: GDS 174 MB, SPEF 194 MB (three
equal copies of each level's extraction), netlists 40 MB, Liberty 9.9 MB,
SDC 1.1 MB and LEF 0.2 MB. Both revisions took 67 s on the wall clock
with four threads, a view corner about 4 s and an SDC session 3 to 5 s,
the largest process at 850 MB. The revision's SDC differs from the base's
in the 257 response input delays (680 against 500) and the 516
interaction-list output delays (625 against 500), and its LEF and Liberty
equal the base's, as they must from the same layout.

Port reading
------------

``handoff/port_reading.py build/handoff/base --sides``::

         wfe_top rtl rtl/top/wfe_top.sv: 954 ports (326 in, 628 out)
    PASS wfe_top lef build/handoff/base/lef/wfe_top.lef: 954 pins (326 in, 628 out, supply VDD VSS), as the RTL
    PASS wfe_top lib slow build/handoff/base/lib/wfe_top_slow.lib: 954 pins (326 in, 628 out, supply VDD VSS), as the RTL
    PASS wfe_top lib typical build/handoff/base/lib/wfe_top_typical.lib: 954 pins (326 in, 628 out, supply VDD VSS), as the RTL
    PASS wfe_top lib fast build/handoff/base/lib/wfe_top_fast.lib: 954 pins (326 in, 628 out, supply VDD VSS), as the RTL
    PASS wfe_top netlist build/handoff/base/netlist/wfe_top.v: 954 pins (326 in, 628 out), as the RTL
         wfe_lane rtl rtl/lane/wfe_lane.sv: 320 ports (151 in, 169 out)
    PASS wfe_lane lef build/handoff/base/lef/wfe_lane.lef: 320 pins (151 in, 169 out, supply VDD VSS), as the RTL
    PASS wfe_lane lib slow build/handoff/base/lib/wfe_lane_slow.lib: 320 pins (151 in, 169 out, supply VDD VSS), as the RTL
    PASS wfe_lane lib typical build/handoff/base/lib/wfe_lane_typical.lib: 320 pins (151 in, 169 out, supply VDD VSS), as the RTL
    PASS wfe_lane lib fast build/handoff/base/lib/wfe_lane_fast.lib: 320 pins (151 in, 169 out, supply VDD VSS), as the RTL
    PASS wfe_lane netlist build/handoff/base/netlist/wfe_lane.v: 320 pins (151 in, 169 out), as the RTL
      wfe_top north edge (252.018 um): 110 pins on M5 110: pwdata 32 (2.0-36.4); paddr 12 (28.6-37.1); ...; clk 1 (69.1-69.1)
      wfe_top east edge (378.000 um): 520 pins on M4 520: il3_credit 1 (24.7-24.7); ...; il0_data 128 (309.6-321.8)
      wfe_top south edge (252.018 um): 0 pins
      wfe_top west edge (378.000 um): 324 pins on M4 324: req_data 64 (15.8-23.8); ...; rsp_valid 1 (208.9-208.9)
      wfe_top supply VDD (power): 24 shapes on M7
      wfe_top supply VSS (ground): 24 shapes on M7
      wfe_lane east edge (86.400 um): 130 pins on M6 130: il_credit 1 (17.2-17.2); il_valid 1 (20.9-20.9); il_data 128 (23.1-39.3)
      wfe_lane west edge (86.400 um): 190 pins on M6 190: scan_in 2 (2.1-2.2); ...; fill_index 8 (61.8-62.7)
      wfe_lane supply VDD (power): 16 shapes on M6
      wfe_lane supply VSS (ground): 16 shapes on M6
    port reading of build/handoff/base: PASS

(side lines shortened here, in full in ``reports/port_reading.txt``). The
revision's copy read the same. ``make bad-handoff-ports`` gave ``FAIL
wfe_top lef build/handoff/bad/wfe_top.lef: 953 pins (325 in, 628 out,
supply VDD VSS); missing 1: req_ready``. Probes by hand also failed a
Liberty pin renamed (missing and extra), a direction turned in the
Liberty, the netlist and the LEF, and a missing file (``not read``).

Constraints for the chip
------------------------

The first SDC session sourced ``flow/common/setup.tcl``, which reads the
constraints before the parasitics. The sign-off SDC script then chose its reference
registers without wires. Measured with the SPEF at the three corners, the
chosen ``clk`` register lay 1.75 ps early at slow. ``handoff/sdc.tcl`` now
loads the three corners and the SPEF first.

=============== =========================================== ======================================
clock           reference, constraints first                reference, SPEF first, three corners
=============== =========================================== ======================================
``clk``         ``u_csr.counters[471]``, -1.75 / -1.56 /    ``u_csr.counters[381]``, +0.46 /
                -1.34 ps from the mean                      -0.06 / -0.29 ps
``pclk``        ``u_apb.access_address[0]``, +0.53 / +0.56  ``u_apb.access_write_data[2]``,
                / +0.60 ps                                  -0.06 / -0.05 / -0.04 ps
=============== =========================================== ======================================

(slow / typical / fast; the mean ``clk`` arrival is 322.26, 241.59 and
196.23 ps, and the mean ``pclk`` arrival 54.74, 40.57 and 32.46 ps.)

Every written SDC passed the stand-alone check, and ``make bad-handoff-sdc``
failed the committed ``constraints/wfe_top.sdc`` on its ``source
/opt/signoff/sdc.tcl`` and ``at_mean_arrival`` lines. As a one-off, each
written file was also read by OpenSTA's ``sta`` with the hand-off's
netlist, slow SPEF and slow Liberty and no sign-off SDC script loaded. It took the
units as ps and fF and gave:

================== ============ =========== ===============================
file               setup (ps)   hold (ps)   the flow's final report, slow
================== ============ =========== ===============================
top, func, base    +203.5       +22.0       +202.9, +22.1
top, shift, base   +457.7       +31.0       --
top, func, eco     +203.5       +22.0       (the base's layout)
lane, func         +78.8        +26.7       +78.7, +26.6
lane, shift        +5,376.0     +26.7       --
================== ============ =========== ===============================

Sign-off collection
-------------------

``make bad-handoff-signoff`` failed on an empty runs folder. By hand, the
collection also failed a report whose inputs hold another GDS hash, a
report of ``wfe_top`` offered for ``wfe_lane``, and a report that is not
JSON. With the hand-made reports in place, both targets completed and
wrote their manifests.

Not checked
-----------

In the first build the revision's own layout, pins and views, and every
real sign-off report, were not read, because neither existed then; the
second build below reads them. The GDS, netlists,
SPEF and lane views are copies and were not read again, apart from the
port reading and the one-off timing above. No typical-corner extraction
exists, the timing models were not compared with the netlists' timing,
and the model's treatment of the crossing exceptions was not checked. The
lane chains' route through the top was traced once by hand in the routed
top database, and is not a target.

Second build, from the real revision
------------------------------------

``make handoff`` ran again as the last step of *make signoff of both
revisions, commits d57a2be and f3e2549*, on the revision's own routed top
and the sign-off reports of all four configurations. Both folders were
complete, with no hand-made report in them: 30 files and about 400 MB each.
The sign-off copies read::

    sign-off wfe_lane: SIGNOFF OPEN, run on build/handoff/base/gds/wfe_lane.gds
    sign-off wfe_top: SIGNOFF OPEN, run on build/handoff/base/gds/wfe_top.gds
    sign-off wfe_lane_eco: SIGNOFF OPEN, run on build/handoff/eco/gds/wfe_lane.gds
    sign-off wfe_top_eco: SIGNOFF OPEN, run on build/handoff/eco/gds/wfe_top.gds

The port reading of the revision passed at both levels (954 pins at the
top, 320 at the lane, in the RTL, the LEF, the three Liberty views and the
netlist). Its sides::

      wfe_top north edge (252.018 um): 110 pins on M5
      wfe_top east edge (378.000 um): 520 pins on M4
      wfe_top south edge (252.018 um): 66 pins on M5 66: req_data 64 (8.1-32.7); req_valid 1 (32.3-32.3); req_ready 1 (33.0-33.0)
      wfe_top west edge (378.000 um): 258 pins on M4 258: rsp_data 256 (181.2-205.6); rsp_ready 1 (207.7-207.7); rsp_valid 1 (208.9-208.9)
      wfe_top supply VDD (power): 24 shapes on M7
      wfe_top supply VSS (ground): 24 shapes on M7
    port reading of build/handoff/eco: PASS

The revision's top LEF differs from the base's in the 66 request pins alone
(132 lines). Its timing models differ from the base's too, and were not
compared line by line. The
clock latency in the revision's slow model runs from 123.3 ps (the lanes'
clock pins) to 336.9 ps (the top's latest register), as in the base.

The manifests name commit f3e2549 with ``-dirty``, because the sign-off's
``--record`` had written ``runs/signoff.csv`` in the clone before the views
were collected.
