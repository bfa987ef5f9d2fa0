make signoff of release 1.3 candidate 0df4599
=============================================

Two clean clones of commit 0df4599, each with an empty build folder of its
own, ran one command each, side by side:

* ``make signoff SIGNOFF_JOBS=7`` (release 1.2's design at 800 MHz),
  started at 19:12 UTC;
* ``make signoff-900 SIGNOFF_JOBS=7`` (the 900 MHz grade, in
  ``build/900``), started at 19:15 UTC.

So two whole sign-off runs were in progress at a time, one from each
command; the machine's memory in use peaked at 33.5 GB (at 20:58, when two sign-off runs of the grade's rebuilt tops ran beside them). Each run built
its levels from the RTL to GDS, ran the whole sign-off of the base at both
levels, the own checks, made the revision, ran its whole sign-off at both
levels and its own checks, built the hand-off views of both revisions and
last wrote its figures and pictures (``make records``).

Two earlier pairs of starts, on commit d2558a4, were stopped and their
builds deleted: the first (17:56, the sign-offs one at a time through a
lock, 7 jobs each) within a minute, in layout, to give each sign-off 14
jobs; the second (17:57 and 18:02) during the 800 MHz top's sign-off, when
the grade's pins were found to differ from release 1.2's (*900 MHz grade*,
The grade's boundary). Its 800 MHz lane had given SIGNOFF PASS.

800 MHz
-------

It took 9,491 seconds (158.2 minutes) on the wall clock, beside the grade's
run, and ended with exit status 0. Verdicts::

    SIGNOFF PASS wfe_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS wfe_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every own check passed: floorplan, scan shift of the placed and the final
netlists, four-state, Vt mix, flat timing of the tile in both modes at SS
and FF for the base and the revision, and the revision's clocks,
disturbance and pins. Both hand-off manifests read ``PASS tree: clean
checkout of commit 0df4599``. Each ``record`` check passed, and ``make
records`` wrote ``runs/signoff.csv`` and the three pictures again exactly as
committed: release 1.2's figures were reproduced to the last digit.

900 MHz grade
-------------

It took 9,308 seconds (155.1 minutes) on the wall clock and ended with exit
status 2, since two levels failed. Verdicts::

    SIGNOFF PASS wfe_lane_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL wfe_top_900 (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS wfe_lane_900_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL wfe_top_900_eco (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, faults

Both tops failed the same items::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst u_req.req_data[48]$_SDFFE_PP0P_/SE 0.3547 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_req.req_data[48]$_SDFFE_PP0P_/SE 0.3547 ns (at most 0.32)

Every other check of the four runs passed, the ``record`` check included,
so the grade's layouts and figures came out as its committed rows say. The
lane: setup +43.8 ps, hold +7.2 ps, power 27.28 mW, drop 0.47% (VDD) and
0.59% (VSS), 16,111 cells. The top: setup +103.6 ps, hold +9.1 ps, power
159.8 mW, drop 0.87% and 0.59%. Every own check passed: flat timing of the
tile at 1,111 ps (setup +36.7 ps, hold +9.5 ps at FF, skew 32.4 ps,
insertion 345.7 ps), revision clocks (0.24 ps slow, 0.15 ps fast),
disturbance (66 of 24,948 instances of the top) and pins (request pins at
x 8.064 to 33.048 um, as release 1.2's revision). Both hand-off manifests
read ``PASS tree: clean checkout of commit 0df4599`` and list the two
failed verdicts. ``make records`` changed one figure, the top's power, from
159.848 to 159.847 mW; that file was not committed, since the tops were
rebuilt afterwards.

The cause and the fix, commit c8cbe14, are in *900 MHz grade* (The
scan-enable tree of the top). The grade's pictures in ``runs/`` are the
lane of this run and the rebuilt tops of commit c8cbe14.
