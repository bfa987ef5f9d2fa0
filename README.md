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

The 900 MHz grade (the clean run of release 1.3 on commit 43bc853):

<img src="runs/wfe_top_900_layout.png" alt="wfe_top of the 900 MHz grade, routed" width="200">
<img src="runs/wfe_lane_900_layout.png" alt="wfe_lane of the 900 MHz grade, routed" width="360">

**Status.** Release 1.3 (commit 43bc853) is the signed-off release: release
1.2's design plus a 900 MHz grade of the same tile (1,111 ps at SS, 0.63 V,
100 C, hold at FF) from the same RTL, outlines, macro places and pins in
both revisions. On a clean checkout of commit 43bc853, each with an empty
build folder, one `make signoff-900` and then one `make signoff` ran, one
whole sign-off at a time (*make signoff of release 1.3 at commit 43bc853*):

* the grade gave SIGNOFF PASS at all four of its configurations
  (`wfe_lane_900`, `wfe_top_900`, `wfe_lane_900_eco`, `wfe_top_900_eco`),
  and every own check of both revisions passed (78.9 minutes);
* release 1.2's design at 800 MHz gave SIGNOFF PASS at all four of its
  configurations, passed every own check, and wrote its figures and
  pictures again exactly (81.2 minutes).

The grade is signed off because all four of its configurations gave
SIGNOFF PASS and its own checks passed. The pending list is empty.

After the release commit, commit 6ae0df5 adds a second bench of the top
(the locked bench's sources with three more seeds of its contention run),
since the grade's control mutant 106 survived the design's own bench
(see the weaknesses below). The sign-off's function checks alone ran on it with
the release run's builds; the whole sign-off was not run again
(*900 MHz grade*, Mutants).

Release 1.3 changes only how the flow is set up: the constraints take the
core period from the file that sources them, a grade adds a layer of
settings (`grade/900/`), and stages take options that only the grade sets:
a fixed lane core, pins from a pin file, a bound on the scan-enable tree's
leaves and fixed revised request pins. Release
1.2's synthesized netlists, routed layouts and extractions of the base and
the revision come out of it byte for byte as before, and its own checks and
sign-off figures are unchanged. Release 1.2's base lane was rebuilt
from commit c8cbe14 and compared byte for byte as well.

Release 1.2 (commit acdb07c) was signed off at every level of both
revisions in its own clean `make signoff` (*make signoff of release 1.2 at
commit acdb07c*). It differed from release 1.1 in the lane limits, which
name a power only for the macros that the lane holds; in the top, which
takes each lane's power from the lane's own run; in the revision, whose
request port buffers stand beside their new pins; and in `make signoff`,
which keeps the committed tree unchanged until the manifests are written.

Release 1.1 (commit cce7ac9) stays buildable. It was judged against the
earlier lane limits, which named a power for a `fakeram_256x128` that the
two-bank lane does not hold, so every level of it was open
(*make signoff of release 1.1 at commit cce7ac9*). Release 1.0 (commit
f3e2549) stays buildable, with its figures in its own records (*make
signoff of the base at commit d57a2be*, *make signoff of both revisions,
commits d57a2be and f3e2549*).

The documents are in `doc/`: *Rockrose-WFE tile: implementation plan*
(formats, pipelines, clocks, floorplan, budgets), *Rockrose-WFE tile:
interface* (ports, registers, collisions), *Rockrose-WFE tile: integration
notes* (hand-off views of both revisions) and *Rockrose-WFE tile: design
review*. Runs and their records are in `runs/` (table in `runs/runs.rst`).
The tools and the steps that each runs are in `tools/README.rst`.

## Targets and results

The 800 MHz figures come from *make signoff of release 1.2 at commit
acdb07c*, which the 800 MHz run of release 1.3 reproduced (*make signoff
of release 1.3 at commit 43bc853*), unless the row says otherwise. The last
column before the runs gives the 900 MHz grade's figures at 1,111 ps, as
lane / top / revised top / tile, from the grade's clean run in the same
record, unless the row names flow timing (*900 MHz grade*). *Sign-off* is the whole `signoff run` of that level,
and its figures are in `runs/signoff.csv`. *Checks* are the project's own
(`checks/`), on the placed databases unless the row says otherwise. SRAM
paths rest on the kit's typical-only SRAM views, and power and IR drop on
the specification's macro powers, so those figures are estimates.

| target (specification) | limit | lane | top, base | top, revision | tile, base / revision | 900 MHz grade: lane / top / revision / tile | run |
|---|---|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,250 ps, setup slack >= 0 | +89.7 ps | +194.7 ps | +194.7 ps | +80.4 / +80.4 ps flat | 1,111 ps: +43.8 / +150.8 / +142.4 ps; +36.7 ps flat | sign-off; flat timing |
| hold at FF (and SS, TT) | slack >= 0 | +5.8 ps | +9.2 ps | +9.2 ps | +8.6 / +8.6 ps flat | +7.2 / +6.9 / +6.9 ps; +9.0 ps flat | sign-off; flat timing |
| scan shift mode at 100 MHz, setup | slack >= 0 | +5,425 ps | +447.3 ps | +447.3 ps | +438.8 / +438.8 ps flat | +5,425 / +321.9 / +321.9 ps; +317.3 ps flat | sign-off; flat timing |
| response in (revision 680 ps) | slack >= 0 |  | +460.5 ps at 500 ps | +280.5 ps at 680 ps |  | revision +142.4 ps at 680 ps (sign-off, its worst path); +323.9 ps at 500 ps, +143.7 ps at 680 ps (flow timing) | flow timing of release 1.1 (*Revision on release 1.1's base*); sign-off slack in 1.2 |
| interaction lists out (revision 625 ps) | slack >= 0 | 685 ps budget from the start | +485.8 ps at 500 ps | +360.8 ps at 625 ps |  | +348.8 ps at 500 ps, +223.7 ps at 625 ps (flow timing) | flow timing of release 1.1; sign-off slack in 1.2 |
| request pins | west third of the south edge (revision) |  | west edge, M4 | 66 on M5, x 8.1 to 33.0 um of 68.8 um; port buffers 1.3 to 1.5 um from their pins |  | x 8.1 to 33.0 um, as release 1.2; port buffers 1.3 to 1.5 um from their pins (base: 2.7 um mean, 6.0 um at most) | checks (revision pins); *Request port buffers beside their pins* |
| clock arrivals of the revision | within 5 ps of the base | 0.00 ps |  | 0.27 ps (slow), 0.17 ps (fast) |  | 0.00 / 0.24 ps (slow), 0.16 ps (fast) | checks (revision clocks) |
| instances changed by the revision | 3% of each level | 0 of 18,836 |  | 66 moved of 24,914 (0.26%), clock tree unchanged |  | 0 / 66 moved of 24,769 (0.27%), clock tree unchanged | checks (revision disturbance) |
| uncertainty, port budgets, 5% derates | as locked | applied | applied | applied, revised budgets judged |  | applied, crossings bounded by 1,111 ps | sign-off sdc, constrained |
| clock skew | 100 ps | 26.2 ps | 33.3 ps | 33.3 ps | 59.9 ps flat, both | 18.6 / 27.3 / 27.3 ps; 29.1 ps flat | sign-off; flat timing |
| clock insertion delay | 595 ps | 173 ps | 318 ps | 318 ps | 358 ps flat (late), both | 176 / 293 / 293 ps; 333 ps flat | sign-off; flat timing |
| static IR drop per rail | 3% (1.5% a level) | 0.49% (VDD), 0.45% (VSS) | 0.77% (VDD), 0.48% (VSS) | same | lane and top add to 1.26% | 0.47%, 0.59% lane; 0.87%, 0.54% top and revised top | sign-off ir |
| power (workload, TT) |  | 24.22 mW | 142.1 mW (lanes at their own 24.22 mW) | same |  | 27.28 / 159.9 mW (macros at 9/8 of their 800 MHz powers) | sign-off power |
| SLVT share of cells | 35% | 2.9% | 0.1% |  | 2.3% | 5.0% / 4.9% / - / 5.0% | checks (placed) |
| lane visit loop (8 units) | 7 cycles | 7 |  |  |  | 7 | testbench workload |
| response flit to interaction-list entry | 12 cycles |  |  |  | 10 | 10 | testbench workload |
| channels between lanes | 12 um |  | 5.98 um | same |  | 5.98 um | checks |
| top outline | about 1.5:1, taller N-S |  | 1.504:1 (206.28 x 310.23 um) | same |  | 206.28 x 310.23 um, pins as release 1.2 | checks |
| lane outline | 2:1, wider E-W | 1.995:1 (127.12 x 63.72 um) |  |  |  | 127.12 x 63.72 um, pins as release 1.2 | checks |
| lane starting utilization | 53% | 53.0% |  |  |  | 53.8% | checks |
| lane die area (goal at RTL freeze) | at most 8,300 um2 | 8,099.8 um2 |  |  |  | 8,100.1 um2 | sign-off goals |
| cells (estimate) | lane 26,000, top 15,000, tile 119,000 | 15,340 | 12,476 | 12,476 | 73,836 synthesized | 16,111 / 12,518 / 12,518; 76,962 synthesized | sign-off size, levels |
| SRAM macros | 17 | 4 | 5 | 5 | 21 (node buffer in two banks) | 4 / 5 / 5; 21 | sign-off macros |
| routing layers | lane M1-M6, top M1-M7 | M6 | M7 | M7 |  | M6 / M7 / M7 | sign-off routing; checks |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 |  | 0, pass, 0 at all three | sign-off drc, lvs, routing |
| coverage (lines, branches) | 90% | 99.4%, 98.9% | 99.7%, 99.5% | 99.7%, 99.5% |  | 99.4%, 98.9% / 99.7%, 99.5% / same | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | 29, 20 |  | 28, 20 / 29, 19 / 29, 19 by the design's own bench (control mutant 106 survives); 29, 20 at both tops with the second bench of commit 6ae0df5 | sign-off mutants |

The tile has 21 macros against the specification's estimate of 17, because
each lane holds its node buffer in two `fakeram_256x64` banks: one 84 um
`fakeram_256x128` was taller than a 2:1 lane at 53%, and both trials with it
turned R90 failed at its pin face (*Lane floorplan with the node buffer in
two banks*).

## Closed and open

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

Open after release 1.3: nothing on the pending list. CI checks the release
at 800 MHz alone; the grade is checked by its own `make signoff-900`.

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

* Three mutants survive the benches; no port shows them (testbench notes,
  *Mutants that survive*).
* The sign-off's DRC deck runs on sampled windows, and ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins.
* The lane's rtl proof leaves 136 compare points (sums in the test units) to
  20,000 random cycles.
* SRAM paths rest on typical-only views, and power and IR drop on the
  specification's macro powers and the SRAMs' Liberty. The drop is static,
  with ideal supplies at each level's pins.
* The top's global routing ends with 7 tracks of overflow at the tag
  macro's pin face, which the router clears (0 violations); the figure moves
  with the synthesized netlist (*Top around the two-bank lanes*).
* The response inputs take 566 of the top's 987 hold buffers, because their
  locked 0 ps hold budget under the 5% derates now needs two or three hold
  cells an end (*Hold buffers of the top by class*, Release 1.1).
* The grade's lane keeps +7.2 ps of hold at FF at sign-off after a repair
  to 15 ps, at the cost of 1,131 hold buffers, and the grade's top +6.9 ps
  after a repair to 10 ps. The causes of the loss are the release's
  (*900 MHz grade*, Hold margin).
* In the grade's release run, control mutant 106 (one bit of the held
  table's release in `top_cache.sv`) survived the design's own bench, which
  caught it at 1.25 ns: at 1.111 ns its one contention run (seed 1) holds
  and releases only slots 5 and 7 of the held table. The bench is locked and
  holds the twelve runs that the sign-off allows, so commit 6ae0df5 adds a
  second bench of the same sources with seeds 2, 4 and 5 of that run, which
  together catch the project's own edit of each slot at both clocks
  (testbench notes, *Mutants that survive*). The sign-off counts an extra
  bench for its coverage and mutant checks, but not at a release, where the
  design's own bench alone binds and the mutant still survives. With the
  second bench the sign-off's mutant check catches it at the grade's top
  and revised top (20 of 20 control mutants).
* The top's request registers' region overlaps lane 3's register region at
  x 57.1 to 69.1 um, y 18.8 to 25.1 um. A cell of either group left there
  fails the sign-off's placement check, as one did on a trial top of the
  grade; the final layouts of both grades have none there.
* The grade's base request port buffers stand 6.0 um at most from their
  pins (2.7 um on the mean): 66 buffers in the rows beside a 24 um band of
  pins.
* The grade's pins come from pin files written from release 1.2's routed
  layouts and committed; a change of release 1.2's pins would need them
  written again (`grade/pins.py`).
* The lane's final hold at FF (+5.8 ps) lies under its own 10 ps repair margin,
  though met. The loss from the last repair to sign-off reaches 10.0 ps, and
  3 ps of it comes from the flow and the sign-off counting the port budgets
  from different registers (*Lane hold margin from global route to
  sign-off*). The flow was not changed for it.
* `req_ready` is not registered at its pin; it meets its 600 ps budget with
  224 ps to spare.
* In the base the request port buffers stand about 30 um from their west-edge
  pins, kept out of the request registers' region as the revision's were
  (*Request port buffers beside their pins*). The base is frozen.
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
placed designs. `make model` runs the protocol models (outside CI). CI
checks the release at 800 MHz alone: the 900 MHz grade is checked by its
own `make signoff-900` target alone.

`make signoff` runs `make signoff-base`, `make signoff-revision` and
`make records`, and goes on past a failing step, failing at the end. The
first rebuilds both levels from the RTL to GDS and the lane's views, runs
the whole sign-off at each level, the own checks, the flat timing of the
tile and the scan shift of the final netlists. The second makes the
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
| `eco/` | the revision: its constraints, limits and layout stage |
| `grade/` | the 900 MHz grade's settings layer, constraints and design-file writer |
| `handoff/` | the hand-off views and their port reading |
| `tools/` | the tool-specific make macros, synthesis script and hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, sign-off figures and pictures |
