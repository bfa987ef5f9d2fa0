Request port testbench of release 1.4
======================================

Release 1.4 puts a skid register behind the request port's output register
(``u_req.skid_valid`` and ``u_req.skid_data``), so that ``req_ready`` no
longer reaches request forming in the cycle in which it is sampled. The tile
testbench gains the checks that the port now needs (*Tile testbench*,
section *Request port*):

* two immediate assertions that hold a presented request, bit for bit, until
  it is taken;
* a scoreboard of the requests whose order the bench has fixed, which fails
  on a request that overtakes, repeats or replaces another, and on one that
  never leaves the port;
* ``req_ready`` low at each reset release, low for one cycle, low for many
  cycles with the miss table full, and toggling every cycle, each counted,
  and required in the runs that claim it;
* held-table rounds at the end of the contention run, which hold and
  release every slot of the cache's held table by construction.

With the rounds, the design's own bench catches control mutant 106 at
1,250 ps and at 1,111 ps, and the second bench of three contention seeds
(``[[extra_bench]]`` in the top's common sign-off configuration) was
removed.

What was run
------------

Each run's name is its output folder.

================ ==============================================================================================
run              command
================ ==============================================================================================
top-bench        ``signoff run signoff/wfe_top.toml --only design,bench,coverage,mutants -j 3``
top900-bench     the same on ``signoff/wfe_top_900.toml``, with the grade's design file written as below
top-gatesim      ``signoff run signoff/wfe_top.toml --only gatesim -j 3``
top900-gatesim   the same on the grade's configuration
request-probe    ``make bench-request-probe REQUEST_PROBE_OUT=<folder>`` (``runs/request_probe.py``), see below
grade-probe      ``make -f runs/grade/grade.mk PROBE_OUT=<folder> grade-mutant-probe``, then
                 ``grade-mutant-probe-bad``
================ ==============================================================================================

The grade's configuration names ``build/900/designs/design.json``, which
``make GRADE=900`` writes and which the build did not hold. It was written
with ``make GRADE=900 BUILD=<folder> <folder>/designs/design.json`` into the
run's own folder (the release's design file with ``clk`` at 1.111 ns and the
grade's constraints), and the runs read a copy of ``signoff/wfe_top_900.toml``
that differs only in that path and in naming the run ``wfe_top_900``. The
probes ran in the simulator, the sign-off runs in Verilator.

Sign-off's function checks
--------------------------

Every run ended in SIGNOFF PARTIAL with every check that was run passing.
The gate-level runs read the skid top's synthesized netlist and the final
netlist of its layout (``build/skid/wfe_top`` and ``build/900/skid/wfe_top``)
as the build held them at the time.

================================= ================ ================
check                             top-bench        top900-bench
================================= ================ ================
design                            PASS, 14 of 14   PASS, 14 of 14
bench (12 runs)                   PASS, 16 of 16   PASS, 16 of 16
coverage, lines                   99.75 % (790 of  99.75 % (790 of
                                  792)             792)
coverage, branches                99.52 % (417 of  99.52 % (417 of
                                  419)             419)
mutants, all                      29 of 30         29 of 30
mutants, control                  20 of 20         20 of 20
mutant 106                        caught by        caught by
                                  test=contention  test=contention
``visit_cycles``                  7                7
``flit_to_il_cycles``             10               10
``bench_cycles``                  29,059           29,598
gatesim (top-gatesim,             PASS, 24 of 24   PASS, 24 of 24
top900-gatesim)
================================= ================ ================

Not covered at both clocks: ``lane_ctrl.sv:87`` and ``:88`` (the case's
default) and the then arm of ``lane_walker.sv:276``. The survivor of the
draw over all modules is ``lane_otu.sv:51`` (``value[5]`` stuck at 0 in row
5 of a square), which no port can show (*Tile testbench*, *Mutants that
survive*), and one more mutant of the draw was set aside by the sign-off's
rule for a RAM's idle pins. The figures are the workload run's. The visit
loop is 7 cycles and flit to entry 10 cycles, against the specification's
goals of at most 7 and at most 12.

Mutant 106 (``top_cache.sv:264``, ``u_cache.free_valid`` stuck at 0 as the
condition of the held table's release) is the release of slot 3 in this
draw. Its last run at each clock:

* 1,250 ps: ``BENCH FAIL:   8385.62 ns cycle 6709: no progress for 5000
  cycles``, in the contention run's staggered part, before the rounds;
* 1,111 ps: ``BENCH FAIL:  10969.88 ns cycle 9865: lane 1 slot 1: group
  5c03 stops 2000 cycles after the last flit of its leaves; a miss held on
  the full miss table was not released``, in the held-table rounds.

Before the rounds the grade's top caught 29 of 30 and 19 of 20, with
mutant 106 surviving, and caught it only with the second bench (*900 MHz
grade*, section *Mutants*). The design's own bench now catches every
control mutant at both clocks, so the second bench added nothing to either
check's bars and was removed.

The held table by slot
----------------------

The grade's probe runs the contention test (seed 1, the design's only
contention run) on the project's own edits of the release, at both clocks.
``statement`` and ``held_table`` stop the release of every slot, ``slotK``
that of slot K alone. ``weak`` is a copy of the bench without the held-table
rounds.

=========== ================== ================== ================== ==================
edit        bench, 1,111 ps    weak, 1,111 ps     bench, 1,250 ps    weak, 1,250 ps
=========== ================== ================== ================== ==================
none        passes             passes             passes             passes
statement   caught             not run            caught             not run
held_table  caught             not run            caught             not run
slot0       caught             missed             caught             caught
slot1       caught             missed             caught             missed
slot2       caught             caught             caught             missed
slot3       caught             missed             caught             caught
slot4       caught             missed             caught             caught
slot5       caught             missed             caught             missed
slot6       caught             missed             caught             missed
slot7       caught             caught             caught             caught
comment     not taken as       not run            not run            not run
            caught
=========== ================== ================== ================== ==================

The probe ended in ``mutant probe: PASS``, and the comment edit in
``mutant probe on a comment edit: FAIL, as it must``. An edit caught in
the rounds ends in their own message, for example ``lane 0 slot 0: group
5c00 stops 2000 cycles after the last flit of its leaves``. The others are
caught before the rounds, by ``no progress for 5000 cycles``. The weak bench
at 1,111 ps misses six of the eight, which is the gap that let mutant 106
survive. The judgement of the weak bench was seen to fail once: in a first
version of the probe the weak copy still required the rounds' ``req_ready``
patterns, every weak run failed on them, and the probe ended in ``FAIL
mutant_probe: expected some edit missed; missed: none``.

Request port checks
-------------------

``runs/request_probe.py`` writes faulty copies of the request port and the
miss table, and every run of the bench is run on each. Every copy was caught
and the unchanged copy passed all twelve runs (``request probe: PASS``).

=========== ============================================================ ====================================
copy        fault                                                        caught by
=========== ============================================================ ====================================
swap        a beat formed while the output is taken goes out ahead of    7 of 12 runs
            the beat in the skid register
fetch_swap  the same, only when both beats are fetches                   contention
changed     a beat formed while the output waits replaces the            8 of 12 runs
            presented one
lost        the skid register drops its beat after a second cycle of     4 of 12 runs
            ``req_ready`` low
bubble      no beat is formed while the output register is full          workload
repeat      the miss table takes a new entry for a node whose entry is   5 of 12 runs
            closed but not freed
=========== ============================================================ ====================================

The deliberate swaps fail as follows:

.. code-block:: text

   fetch_swap_test-contention: BENCH FAIL:   8068.12 ns cycle 6455: request 12e0010000000000
       (root miss 2 of lane 1 slot 0) overtakes 02e0008000000000 (root miss 1 of lane 0 slot 1)
   swap_test-contention: BENCH FAIL:    403.12 ns cycle 323: group request 1 after the core reset
       is for lane 1 slot 0, not lane 0 slot 1

Other first failures: ``changed`` ends in ``request 4000000000000000
changed to 4800000000000000 (bits 0800000000000000) after 1 cycles before
req_ready``, ``lost`` in the contention run with ``request
02e0008000000000 (root miss 1 of lane 0 slot 1) never left the port 400
cycles after req_ready began to toggle``, ``bubble`` with ``the first 8
group requests took 15 cycles with req_ready high throughout``, and
``repeat`` with ``fetch of 010011 repeats the fetch of entry 1, which still
waits for it``. The workload run with ``+ready_percent=100`` fails with
``the run never made the req_ready pattern single``, so a missing pattern
fails its run.

The counts of top-bench (1,250 ps) and of top900-bench (1,111 ps),
each ``release``/``single``/``full``/``toggle``/``burst``/``held``/``hold``,
with the longest hold in cycles and the requests that the scoreboard
matched in order:

=========== ============================= ======= ============================= ======= =====================
run         counts at 1,250 ps            longest counts at 1,111 ps            longest required
=========== ============================= ======= ============================= ======= =====================
workload    1 / 45 / 0 / 21 / 1 / 0 / 82  5       1 / 53 / 0 / 15 / 1 / 0 / 82  5       release single burst
                                                                                        hold
tags        1 / 20 / 0 / 8 / 1 / 0 / 35   5       1 / 19 / 0 / 8 / 0 / 0 / 32   6       release
wide        1 / 4 / 0 / 0 / 1 / 0 / 6     5       1 / 1 / 0 / 4 / 1 / 0 / 6     6       release
mirror      1 / 26 / 0 / 311 / 0 / 0 /    8       1 / 19 / 0 / 334 / 0 / 0 /    8       release single toggle
            323                                   329                                   hold
overflow    1 / 3 / 0 / 1 / 1 / 0 / 7     5       1 / 5 / 0 / 0 / 0 / 0 / 8     6       release
replay      1 / 7 / 0 / 3 / 0 / 0 / 11    5       1 / 3 / 0 / 2 / 0 / 0 / 8     6       release
contention  1 / 12 / 1 / 35 / 0 / 8 / 41  961     1 / 14 / 1 / 36 / 0 / 8 / 43  969     release full toggle
                                                                                        held hold
core_reset  3 / 23 / 0 / 13 / 1 / 0 / 45  15      3 / 32 / 0 / 5 / 1 / 0 / 51   7       release
apb_reset   1 / 18 / 0 / 11 / 0 / 0 / 34  5       1 / 31 / 0 / 10 / 1 / 0 / 41  6       release
invalidate  1 / 22 / 0 / 4 / 0 / 0 / 31   5       1 / 26 / 0 / 7 / 0 / 0 / 39   6       release
errors      1 / 3 / 0 / 1 / 1 / 0 / 5     5       1 / 1 / 0 / 2 / 0 / 0 / 4     6       release
stress      1 / 14 / 0 / 65 / 0 / 0 / 294 11      1 / 19 / 0 / 63 / 0 / 0 / 290 12      release single hold
=========== ============================= ======= ============================= ======= =====================

The scoreboard matched 33 requests in the contention run at both clocks
(the marker, the eight root fetches and three requests in each of the eight
rounds), three in core_reset (one marker a reset) and one in every other
run.

Failed or not checked
---------------------

* ``make bench-request-probe`` names its logs with ``$edit_``, which the
  shell reads as an empty variable, so the logs lose their edit's name and
  the judging step finds none of them. The request-probe run used a copy of
  the Makefile with ``$${edit}`` in that line and is otherwise the target as
  written. The target must be corrected before it is used.
* The grade's design file was written for these runs, as above, rather than
  read from the build.
* The probes ran in the simulator only. The sign-off's own mutant 106 was
  run in Verilator by the sign-off at both clocks.
* The order of fetches among themselves is held to the scoreboard only in
  the held-table rounds, and that at most one more request is formed after
  ``req_ready`` falls cannot be seen at the ports (*Tile testbench*, *Not
  checked*).
