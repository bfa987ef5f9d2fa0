# Rockrose-WFE tile

The Rockrose-WFE tile is the walk-group fetch engine of an N-body tree-code
accelerator. It walks the tree for groups of 16 nearby particles, fetches
tree nodes from remote memory through a network stop, caches them, and sends
interaction lists to four force pipelines. Four hardened walk lanes
(`wfe_lane`, each with a node buffer in two 256x64 banks and two 32x46 stack
macros) sit under a shared top (`wfe_top`: response unpacker, 8-entry miss
table, 1,024-node four-way cache in five 256x128 macros, crossbar, request
port and APB registers). It is built in ASAP7 at 800 MHz, and as a 900 MHz
grade of the same design.

<img src="runs/wfe_top_layout.png" alt="wfe_top routed, the four lanes on the east side" width="200">
<img src="runs/wfe_lane_layout.png" alt="wfe_lane routed, the two node buffer banks at the west edge" width="360">

The 900 MHz grade (the clean run of release 1.5 on commit 2147085):

<img src="runs/wfe_top_900_layout.png" alt="wfe_top of the 900 MHz grade, routed" width="200">
<img src="runs/wfe_lane_900_layout.png" alt="wfe_lane of the 900 MHz grade, routed" width="360">

**Status.** Release 1.5 (commit 2147085) mends the APB port: a core reset,
however short, now ends the access that it cuts with `pslverr`, and the
access is never carried out after it. The tops of both grades are new
implementations from the RTL, which holds the mended port and release 1.4's
request skid register. The lanes, outlines, macro places and pins are
release 1.4's. On clean checkouts of commit 2147085 with empty build
folders, one `make signoff-900` and one `make signoff` each gave SIGNOFF
PASS at all four configurations (lane, top and both revisions), with every
own check passed and both hand-off manifests reading the clean checkout
(*make signoff of release 1.5 at commit 2147085*). The pending list is
empty. Commits after 2147085 change documents and records alone.

The APB port's core side now holds its reset visible to the APB domain
until the APB side has acknowledged it, and takes requests again only once
it has seen that acknowledge fall (implementation plan, *Core reset
alone*). Accesses can therefore end with `pslverr` until 15 `pclk` cycles
after `rst_n` rises (interface, *APB port*). The bench's `apb_cut` trials
sweep 750 writes across short core resets and fail on the port before the
mend (*APB access cut by a short core reset*).

At 4 opening-test units, a response whose record reaches its lane just
behind a replay from the cache takes 14 cycles to its first entry, against
the specification's 12. The tile is built with 8 units, where the same case
takes 11 (`make bench-units-4`, a listed miss).

Release 1.4 (commit 5ed3f9a) added the request port's skid register as an
ECO on release 1.3's routed tops and was signed off at both grades (*make
signoff of release 1.4 at commit 5ed3f9a*). Its ECO's patch, scripts and
make file stay in `eco/skid/`, outside the build, and run at commit
5ed3f9a. Release 1.3 (commit 43bc853) added the 900 MHz grade as a layer of
settings over the flow (`grade/900/`). Release 1.2 (commit acdb07c) and
release 1.1 (commit cce7ac9) stay buildable from their commits, with their
figures in their own records, and release 1.0's views are described by the
integration notes at commit f3e2549.

The documents are in `doc/`: *Rockrose-WFE tile: implementation plan*
(formats, pipelines, clocks, floorplan, budgets), *Rockrose-WFE tile:
interface* (ports, registers, collisions), *Rockrose-WFE tile: integration
notes* (hand-off views of both revisions) and *Rockrose-WFE tile: design
review*. Runs and their records are in `runs/` (table in `runs/runs.rst`).
The tools and the steps that each runs are in `tools/README.rst`.

## Targets and results

Every figure below comes from the two clean runs of release 1.5 (*make
signoff of release 1.5 at commit 2147085*): the 800 MHz columns from
`make signoff`, and the last column before the runs from `make signoff-900`
at 1,111 ps, as lane / top / revised top / tile. *Sign-off* is the whole
`signoff run` of that level, and its main figures are in
`runs/signoff.csv`. *Checks* are the project's own (`checks/`), on the
placed databases unless the row says otherwise, and *flat timing* is the
tile's own flat check on the final netlists. The request report
(`eco/request_report.tcl`) ran on the same builds after those runs, and
`make bench-units-4`, which gives the `hit_follow` figures, on the same
RTL and testbench.
SRAM paths rest on the kit's typical-only SRAM views, and power and IR drop
on the specification's macro powers, so those figures are estimates.

| target (specification) | limit | lane | top, base | top, revision | tile, base / revision | 900 MHz grade: lane / top / revision / tile | run |
|---|---|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,250 ps, setup slack >= 0 | +89.7 ps | +290.1 ps | +261.7 ps | +80.4 / +80.4 ps | 1,111 ps: +43.8 / +215.5 / +158.7 / +36.7 ps | sign-off; flat timing |
| hold at FF (and SS, TT) | slack >= 0 | +5.8 ps | +9.2 ps | +9.2 ps | +8.6 / +8.6 ps | +7.2 / +8.2 / +8.2 / +8.4 ps | sign-off; flat timing |
| scan shift mode at 100 MHz, setup | slack >= 0 | +5,424.6 ps | +503.8 ps | +503.8 ps | +492.2 / +492.2 ps | +5,425.3 / +368.4 / +368.4 / +357.7 ps | sign-off; flat timing |
| response in (revision 680 ps) | slack >= 0 |  | at least +290.1 ps at 500 ps (the worst of every path) | at least +261.7 ps at 680 ps (the worst of every path) |  | revision +158.7 ps at 680 ps, on `rsp_valid` (its worst path) | sign-off |
| interaction lists out (revision 625 ps) | slack >= 0 | 685 ps budget from the start | at least +397.9 ps at 500 ps (the worst of every output) | +379.6 ps at 625 ps (`il3_data[57]`, the worst of every output) | revision +348.3 ps from lane to port | revision +269.3 ps; flat +229.7 ps | sign-off; flat timing |
| request pins | west third of the south edge (revision) |  | west edge, M4 | 66 on M5, x 8.064 to 33.048 um of 68.760 um; port buffers 1.3 um from their pins (1.35 um at most) |  | revision x 8.064 to 33.048 um, port buffers 1.33 um at most (base: 2.7 um mean, 6.0 um at most) | checks (revision pins); request report |
| clock arrivals of the revision | within 5 ps of the base | 0.00 ps |  | 0.28 ps (slow), 0.36 ps (fast) |  | 0.00 / 0.30 ps (slow), 0.20 ps (fast) | checks (revision clocks) |
| instances changed by the revision | 3% of each level | 0 of 18,836 |  | 66 moved of 24,915 (0.265%), clock tree unchanged |  | 0 / 66 moved of 25,155 (0.262%), clock tree unchanged | checks (revision disturbance) |
| uncertainty, port budgets, 5% derates | as locked | applied | applied | applied, revised budgets judged |  | applied, crossings bounded by 1,111 ps | sign-off sdc, constrained |
| clock skew | 100 ps |  |  |  | 44.6 ps (slow), 33.3 ps (fast) over 21,765 flops of top and lanes | 33.5 ps (slow), 24.6 ps (fast) | flat timing |
| clock insertion delay | 595 ps |  |  |  | 331.4 ps (slow, latest flop) | 362.3 ps | flat timing |
| static IR drop per rail | 3% (1.5% a level) | 0.48% (VDD), 0.45% (VSS) | 0.77% (VDD), 0.48% (VSS) | same | lane and top add to 1.26% | 0.47%, 0.59% lane; 0.87%, 0.54% top and revised top | sign-off ir |
| power (workload, TT) |  | 24.17 mW | 142.0 mW (lanes at their own 24.17 mW) | same |  | 27.13 / 159.3 mW (macros at 9/8 of their 800 MHz powers) | sign-off power |
| SLVT share of cells | 35% | 2.9% | 0.1% |  | 2.3% | 5.0% / 0.2% / - / 4.0% | checks (placed) |
| lane visit loop (8 units) | 7 cycles | 7 |  |  |  | 7 | testbench workload |
| response flit to interaction-list entry | 12 cycles |  |  |  | 10 alone, 11 behind a replay from the cache | 10 | testbench workload; `hit_follow` |
| the same at 4 opening-test units | 12 cycles |  |  |  | **14 behind a replay (missed)**, 12 alone | not run | `make bench-units-4` |
| APB access cut by a core reset | ends with `pslverr`, no effect |  | 750 trials pass; last `pslverr` 7.0 `pclk` cycles after `rst_n` rises (15 stated) | same RTL |  | 750 pass; 7.1 cycles | testbench `apb_cut` |
| channels between lanes | 12 um |  | 5.98 um | same |  | 5.98 um | checks |
| top outline | about 1.5:1, taller N-S |  | 1.504:1 (206.28 x 310.23 um) | same |  | 206.28 x 310.23 um | checks |
| lane outline | 2:1, wider E-W | 1.995:1 (127.12 x 63.72 um) |  |  |  | 127.12 x 63.72 um | checks |
| lane starting utilization | 53% | 53.0% |  |  |  | 53.8% | checks |
| lane die area (goal at RTL freeze) | at most 8,300 um2 | 8,099.8 um2 |  |  |  | 8,100.1 um2 | sign-off goals |
| cells (estimate) | lane 26,000, top 15,000, tile 119,000 | 15,340 | 12,551 | 12,551 | 73,911 (top and four lanes) | 16,111 / 12,610 / 12,610 / 77,054 | sign-off size |
| SRAM macros | 17 | 4 | 5 | 5 | 21 (node buffer in two banks) | 4 / 5 / 5 / 21 | sign-off macros |
| routing layers | lane M1-M6, top M1-M7 | M6 | M7 | M7 |  | M6 / M7 / M7 | sign-off routing; checks |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |  | 0, pass, 0 at all three | sign-off drc, lvs, routing |
| coverage (lines, branches) | 90% | 99.4%, 98.9% | 99.8%, 99.5% | 99.8%, 99.5% |  | same at both clocks | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | 29, 20 |  | 28, 20 / 29, 20 / 29, 20 | sign-off mutants |
| `req_ready` cone | ends in the request port |  | 36 registers, farthest 104.0 um | 36, 108.4 um |  | top 36, 131.2 um; revision 135.6 um | checks (request cone) |
| `req_ready` setup slack at SS | slack >= 0 |  | +277.1 ps | +251.5 ps |  | +210.7 ps; revision +180.0 ps | request report |

The tile has 21 macros against the specification's estimate of 17, because
each lane holds its node buffer in two `fakeram_256x64` banks: one 84 um
`fakeram_256x128` was taller than a 2:1 lane at 53%, and both trials with it
turned R90 failed at its pin face (*Lane floorplan with the node buffer in
two banks*).

## Closed and open

Closed in release 1.5: the APB port's core reset held visible to the APB
domain until acknowledged, with a pending reset kept through the release,
so that an access cut by any core reset ends with `pslverr` and is never
carried out later, an access seen in its setup phase included; the
crossing list naming both new synchronized levels; the bench's `apb_cut`
trials (750 writes, 162 with a second reset during the first one's
handshake), which fail on the port before the mend, and the power-on read
until the core is seen out of reset; the `pslverr` window after a reset in
the interface (15 `pclk` cycles, 7.0 measured); the `hit_follow` run and
`make bench-units-4`, which show the response bound missed at 4 units (14
cycles) and met at 8 (11), and the plan's *Response path* without its
exemption of a following replay; twelve corrections of the interface and
the plan; new implementations of the tops at both grades from the RTL, with
the top's pins from release 1.2's pin file and the revised request pins
fixed at both grades, and the scan-enable leaves bounded at 60 um at both;
the skid ECO's make file, patch and scripts kept outside the build; one
clean `make signoff-900` and one clean `make signoff` at commit 2147085,
each with all four configurations at SIGNOFF PASS, every own check passed
and both hand-off manifests reading the clean checkout.

Open after release 1.5: nothing on the pending list. The response bound at
4 opening-test units is missed (the first weakness below), and the
weaknesses below stand.

Closed in release 1.4: the lock copied (limits unchanged, the testbench no
longer locked); the request port's skid register in the RTL and as one
netlist patch on release 1.3's synthesized netlist and routed database at
both grades, proven equivalent to the new RTL (`make skid-equivalence`);
the ECO as scripted stages on release 1.3's routed base tops, one script
for both grades, with the revisions made from the new bases by the
unchanged revision script; the new cells in the request region west of
lane 3's, the pulse registers beside the output register, a new leaf
buffer for the new flops, new scan-enable buffers, the new flops balanced
over the output register's chains; the project's request cone check
(fails on release 1.3) and ECO clock check, and the revision clocks check
naming one-sided flops; the bench's `req_ready` patterns, hold assertion
and request scoreboard, and control mutant 106 caught by the design's own
bench at both clocks; the interface document's back-pressure behaviour and
when an entry counts as asked; the plan's *Release 1.4 change* and review
findings R5-1 to R5-10; one clean `make signoff-900` and one clean `make signoff`, each with all four configurations at SIGNOFF PASS.

Open after release 1.4: nothing on the pending list. The weaknesses below stand.

Closed in release 1.3: the grade's limits copied from the lock; the plan's
grade section with what each budget leaves at 1,111 ps and the plan by path
class (implementation plan, *900 MHz grade*); the grade as a variant of the
flow (`make GRADE=900`, `make signoff-900`, settings in `grade/900/`, build
in `build/900`); the lane's distance adders closed in synthesis (-58.6 ps in
release 1.2's layout at 1,111 ps, +36.8 ps in the grade's flow timing and
+43.8 ps at sign-off with release 1.2's pins) by an aim of 90% of the
period with both flavours; every pin of the grade's lane, top and revised
top equal to release 1.2's; the grade's base with the request port buffers
beside their west-edge pins (2.7 um on the mean, against 29.7 um in release
1.2); the top's scan-enable leaves bounded at 60 um, which cleared the one
slew miss of the candidate run; the grade's revision by the same `eco/`
script; the grade's own checks and hand-off views of both revisions; one
clean `make signoff-900` with all four configurations at SIGNOFF PASS, and
release 1.2's `make signoff` at SIGNOFF PASS at all four of its own on the
same commit (*make signoff of release 1.3 at commit 43bc853*, *900 MHz
grade*).

Open after release 1.3: nothing on the pending list.

Closed in release 1.2: the lane's power and static drop judged by the
sign-off (24.22 mW; 0.49% and 0.45% of 1.5%), with the own stand-in drop
check removed from `make signoff` and compared with the sign-off's (*Lane
power and static drop from the sign-off*); the top on the lanes' own power
in both revisions; hand-off manifests that name the clean release commit and
fail on a changed checkout; the revision's request port buffers beside their
pins (*Request port buffers beside their pins*); the final top's hold
buffers sorted by class (*Hold buffers of the top by class*, Release 1.1) and
the lane's hold margin traced from the last repair to sign-off (*Lane hold
margin from global route to sign-off*); one clean `make signoff` with every
level at SIGNOFF PASS.

Open after release 1.2: nothing on the pending list.

Weaknesses that stand, with their reasons in the records:

* At 4 opening-test units the response bound of 12 cycles is missed by a
  record that reaches its lane just behind a replay from the cache (14
  cycles measured, up to 15 by the plan's count). The tile is built with 8
  units, where the case takes 11 (`make bench-units-4`, which fails at 4
  units as it should). The one-cycle case of the plan's count was not
  formed by the bench (*APB access cut by a short core reset*, section
  *Response bound at 4 units*).
* The APB trials apply short core resets only while the core is idle, and
  read back every 4 `pclk` cycles, so the measured end of the `pslverr`
  window (7.0 cycles) is known to within 4 cycles. The documented 15
  cycles come from counting three receiving edges at each synchronizer.
* The request low word, `req_data[31:0]`, keeps 32 flops that always hold
  zero, as release 1.4's patch left them; release 1.5 changed no RTL
  beyond the APB port.
* Mutants that survive the benches are listed with their reasons in the
  testbench notes (*Mutants that survive*). Of the lane's 30 drawn mutants
  the lane's own bench catches 26 and its control mutants 19 of 20, the
  least that the limits allow for the first; the tile bench catches the
  others (sign-off mutants, which pass on both benches together).
* The sign-off's DRC deck runs on sampled windows, and ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins.
* The lane's rtl proof leaves 136 compare points (sums in the test units) to
  20,000 random cycles.
* SRAM paths rest on typical-only views, and power and IR drop on the
  specification's macro powers and the SRAMs' Liberty. The drop is static,
  with ideal supplies at each level's pins.
* The top's global routing ends with 18 tracks of overflow at 800 MHz and
  56 in the grade, at x 25 to 32 um and y 124 to 137 um in the west strip,
  which the router clears (0 violations); the figure moves with the
  synthesized netlist.
* The top's hold repair adds 818 buffers at 800 MHz and 1,009 in the grade.
  In release 1.1's top the response inputs took 566 of 987, because their
  locked 0 ps hold budget under the 5% derates needs two or three hold cells
  an end (*Hold buffers of the top by class*, Release 1.1). The new tops'
  buffers were not sorted by class again.
* The grade's lane keeps +7.2 ps of hold at FF at sign-off after a repair
  to 15 ps, at the cost of 1,131 hold buffers, and the grade's top +8.2 ps
  after a repair to 10 ps. The causes of the loss are the release's
  (*900 MHz grade*, Hold margin).
* The top's request registers' region overlaps lane 3's register region at
  x 57.1 to 69.1 um, y 18.8 to 25.1 um. A cell of either group left there
  fails the sign-off's placement check, as one did on a trial top of the
  grade; the final layouts of both grades have none there.
* The grade's base request port buffers stand 6.0 um at most from their
  pins (2.7 um on the mean): 66 buffers in the rows beside a 24 um band of
  pins.
* The top's pins at both grades and the grade's lane pins come from pin
  files written from release 1.2's routed layouts and committed; a change of
  release 1.2's pins would need them written again (`grade/pins.py`).
* The lane's final hold at FF (+5.8 ps) lies under its own 10 ps repair margin,
  though met. The loss from the last repair to sign-off reaches 10.0 ps, and
  3 ps of it comes from the flow and the sign-off counting the port budgets
  from different registers (*Lane hold margin from global route to
  sign-off*). The flow was not changed for it.
* `req_ready` is not registered at its pin. It reaches only the request
  port's 36 registers, and keeps +277.1 ps at 800 MHz and +210.7 ps in the
  grade at SS in the project's request report. The two pulse registers
  stand farthest from the pin, 104.0 um at 800 MHz and 131.2 um in the
  grade on the final tops (request cone check), against 37.1 and 36.2 um in
  release 1.4's ECO'd tops. The slack above is read with that wire.
* In the 800 MHz base the request port buffers stand 28.8 um from their
  west-edge pins on the mean (31.7 um at most), kept out of the request
  registers' region as the revision's were (*Request port buffers beside
  their pins*). The grade's stand 2.7 um on the mean (6.0 um at most).
* The hand-off SPEF of each corner is a copy of one extraction, since the
  kit has one set of extraction rules here.
* The cell counts lie below the specification's estimates. No function was
  added to reach them (*Sizing: opening-test units per lane*).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference
model's self-check and the generated cases; the sign-off command's lock,
design, bench, coverage and mutant checks at both levels; the lane through
placement and its equivalence with the RTL; the top through placement; the
early sign-off on both placed designs; and the project's own checks of the
placed designs, with the request cone check on the synthesized and placed
top (its final part is reported as not checked there) and on its bad
inputs; and the bench's `hit_follow` run at 8 units (`make
bench-hit-follow`). `make bench-units-4` runs it at 4 units too and fails
there, a listed miss, so it stays outside CI. `make model` runs the
protocol models (outside CI).
CI checks the release at 800 MHz alone: the 900 MHz grade is checked by
its own `make signoff-900` target alone. On a clean clone of commit 2147085,
with an empty `HOME`, `bash .ci/run` passed in 753 seconds, beside the
grade's sign-off run.

`make signoff` runs `make signoff-base`, `make signoff-revision` and
`make records`, and goes on past a failing step, failing at the end. The
first rebuilds both levels from the RTL to GDS and the lane's views,
runs the whole sign-off at each level, the own checks, the flat timing of
the tile, the scan shift of the final netlists and the request cone. The
second makes the
revision from the base's routed databases (`make eco`), runs the whole
sign-off of both levels under the revision's configurations
(`signoff/wfe_lane_eco.toml`, `signoff/wfe_top_eco.toml`), the revision's
own checks (`make checks-revision`: clock arrivals, disturbance counts,
pins), its flat timing, and builds the hand-off views of both revisions
(`make handoff`) in `build/handoff/base/` and `build/handoff/eco/`: GDS of
the top (lanes merged) and of the lane, final netlists, SPEF per corner,
the top's and the lane's LEF and Liberty (slow, typical, fast), SDC by mode
that needs no sign-off SDC script, the sign-off reports and a manifest.
Until the manifests are written, the run writes only under `build/`, so
each manifest names the commit of a clean checkout. The manifest fails on
a checkout that differs from its commit (`make bad-handoff-tree` shows
it). `make records` then copies the main sign-off figures into
`runs/signoff.csv` (`runs/figures.py`) and the layout pictures, drawn into
`build/pictures/`, into `runs/`. `make -n signoff` prints the steps and
runs none. Nothing built is committed.

`make signoff-900` runs the same steps for the 900 MHz grade, as
`make GRADE=900 BUILD=build/900 signoff`: `grade/900/grade.mk` names the
grade's constraints (`grade/900/constraints/`, `grade/900/eco/`), its
synthesis choices and its layout settings (`grade/900/settings.tcl`, read
after each level's own), the sign-off configurations
`signoff/wfe_lane_900.toml`, `wfe_top_900.toml` and their `_eco` revisions,
and design files with the core clock at 1.111 ns, which `grade/period.py`
writes into the build. Any other target runs on the grade with
`make GRADE=900 BUILD=build/900 TARGET`. `make records` keeps the other
configurations' rows of `runs/signoff.csv` and writes the pictures under
each configuration's name.

The project needs the machine's `signoff` command, the synthesis,
place-and-route, simulation and equivalence tools named with their versions
and steps in `tools/README.rst`, OpenROAD (pictures), Yosys, Verilator,
KLayout, Python 3, and `rumur` (Debian package) for `make model`. `build/`
should be a link to a folder outside the checkout.

| folder | contents |
|---|---|
| `rtl/` | lane, top and shared wrappers (SRAMs, clock gates, synchronizers) |
| `tb/` | the tile and lane testbenches and the macro and clock-gate models |
| `model/` | the walk's reference model, the case generator, the protocol models |
| `tests/cases/` | generated test cases and the faulty inputs of the own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, scan, placement, clock tree, routing and GDS stages |
| `eco/` | the revision: its constraints, limits and layout stage; `eco/skid/`: release 1.4's netlist patch and ECO stage, outside the build |
| `grade/` | the 900 MHz grade's settings layer, constraints and design-file writer |
| `handoff/` | the hand-off views and their port reading |
| `tools/` | the tool-specific make macros, synthesis script and hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, sign-off figures and pictures |
