APB access cut by a short core reset
====================================

Fault
-----

Before release 1.5 the core side of the APB crossing dropped its ready
level (``core_up``) in reset and raised it again as soon as its copy of the
request was low. When the reset ended before the APB side had raised the
request, that held at once, so the low pulse of ``core_up`` lasted the reset
plus about 4 ns, less than a ``pclk`` period. The APB side samples it through
two stages and either missed the pulse, so the access went on to a core that
was up and was carried out after the reset, or caught it one edge after
raising the request, so it ended the access with ``pslverr`` while the core,
already up, took the request and carried it out.

A write of ``IL_DEPTH`` (reset value 8) with 5, cut by a reset of 5 ns
falling 1 ns after ``psel`` rose, ended with ``pslverr`` and left 5; one
falling 7 to 11 ns after ``psel`` completed without ``pslverr`` and left 5
as well. Writes of ``CTRL.run`` behaved the same way.

Mend
----

The core domain now shows its reset on a level of its own (``u_apb.down``),
which it raises in reset and holds until the APB side returns it
(``u_apb.down_acknowledge``), each through two stages. The APB side cuts a
request and answers with ``pslverr`` in the cycle in which it returns the
level, and an access during which it saw the level, from its setup phase
on, ends with ``pslverr`` too. The core takes requests only after it has
seen the returned level fall again. A reset that comes after the level has
fallen, while the returned level is still high, is held as pending and
raises the level again once the returned level falls, so a second short
reset during the handshake of the first is seen as well
(*Rockrose-WFE tile: implementation plan*, *Core reset alone*). Counting
three receiving edges for each synchronizer, accesses can end with
``pslverr`` until at most 11 ``pclk`` and 11 ``clk`` cycles after ``rst_n``
rises, plus the two cycles of an access: 15 ``pclk`` cycles at either
grade (*Rockrose-WFE tile: interface*, *APB port*).

Bench
-----

The ``apb_cut`` trials (*Tile testbench*, *Cut accesses*) write ``IL_DEPTH`` with 5 and ``CTRL`` with ``run`` = 1 in turn,
with a core reset of 1.5 to 19 ns falling from 3 ns before ``psel`` rises to
57 ns after it, in 1 ns steps and 0.25 ns steps around the access phase's
sampling edge: 588 trials, then 162 with a second reset 0 to 12 ``pclk``
cycles after the first. The sign-off runs them after ``core_reset``
(``+test=core_reset +apb_cut``). On the APB port before the mend, with the
bench's limit of 20 errors lifted in a scratch copy:

========================================================= ======= ========
failures before the mend                                  1.25 ns 1.111 ns
========================================================= ======= ========
a write that ended with ``pslverr`` took effect           67      60
a write outlived a reset that fell during it              29      35
no ``pslverr`` though ``rst_n`` fell before access phase  29      35
========================================================= ======= ========

The first failing lines of the committed run there::

    BENCH FAIL:   1223.30 ns cycle 979: CTRL reads 00000001, not 00000000 (a write that ended with pslverr took effect): CTRL write, psel at 1043.30 ns, access phase sampled at +15.00, ended at +35.00 with pslverr; rst_n low -2.83 to 4.17
    BENCH FAIL:   5963.30 ns cycle 4771: rst_n fell before the access phase was sampled, yet no pslverr: CTRL write, psel at 5903.30 ns, access phase sampled at +15.00, ended at +55.00 without pslverr; rst_n low 0.17 to 1.67

After the mend every trial passes at both periods::

    apb_cut: 750 trials (162 with two resets): cut by a reset 455 with pslverr, 224 completed and undone; reset before psel 57 (57 with pslverr), after the end 14; last pslverr 7.0 pclk cycles after rst_n rose (limit 15)

The pending path is reached: in the sweep a reset during the release raised
the level again 28 times. The last ``pslverr`` came 7.0 ``pclk`` cycles
after ``rst_n`` rose (7.1 at 1.111 ns), inside the 15 of the analysis, which
counts a metastable first stage at every crossing; the simulation has none.
With the limit set to 6 cycles the run fails, as it should.

Every other run of the bench failed at its first APB access after power-on
with the mend, since the core is then seen out of reset only after the
handshake. Each run now reads ``ID`` at power-on until a read ends without
``pslverr``. Their figures are unchanged, and the workload run is 472 cycles
longer (29,531).

Not checked: the trials apply short resets only while the core is idle, and
the recovery reads stand 4 ``pclk`` cycles apart, so the end of the
handshake is known to within 4 cycles. A core reset while ``pclk`` is
stopped was tried in a scratch simulation alone: the first access after
``pclk`` starts again ends with ``pslverr``, as the interface now states.

Response bound at 4 units
-------------------------

The plan counted a second replay into one lane as exempt from the 12-cycle
bound. The ``hit_follow`` run measures the case directly: slot 0 of lane 0
parks on a leaf whose one-record response is held, slot 1 gets a leaf that
lane 1 has left in the cache, and the body flit follows slot 1's last
descriptor flit by 7 to 17 cycles (``make bench-units-4``, ``tb/units.mk``)::

    8 units: FIGURE alone_flit_to_il_cycles 10
    8 units: FIGURE follow_flit_to_il_cycles 11
    4 units: FIGURE follow_flit_to_il_cycles 14
    4 units: BENCH FAIL: ... a response behind a cache replay takes 14 cycles to its first entry (offset 13, cached leaf of 1 entry), over the bound of 12
    hit_follow: PASS at 8 units, FAIL at 4 units

===== ===== ===================== ==================
units alone behind a cache replay bound
===== ===== ===================== ==================
8     10    11                    12, met
4     12    14                    12, missed
===== ===== ===================== ==================

At 8 units the 11 is not a wait for stage H: slot 0's entry queues behind
slot 1's end-of-group entry when the cached leaf sends two entries. The
plan's count allows up to 8 + 2B - 1 cycles (15 at 4 units); the run forms
only odd offsets, because ``rsp_ready`` is high at most every other cycle,
and the one-cycle case was not formed. The tile is built with 8 units, and
the miss at 4 stands in the README's targets. The 4-unit layout was never
made.
