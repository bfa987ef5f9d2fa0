# Rockrose-WFE tile

The Rockrose-WFE tile is the walk-group fetch engine of an N-body tree-code
accelerator. It walks the tree for groups of 16 nearby particles, fetches
tree nodes from remote memory through a network stop, caches them, and sends
interaction lists to four force pipelines. Four hardened walk lanes
(`wfe_lane`, each with a 256x128 node buffer and two 32x46 stack macros) sit
under a shared top (`wfe_top`: response unpacker, 8-entry miss table,
1,024-node four-way cache in five 256x128 macros, crossbar, request port and
APB registers). It is built in ASAP7 at 800 MHz.

<img src="runs/wfe_top_layout.png" alt="wfe_top routed, the four lanes on the east side" width="240">
<img src="runs/wfe_lane_layout.png" alt="wfe_lane routed, node buffer at the west edge" width="360">

**Release 1.1 in progress.** This commit builds release 1.1: the lane's
node buffer in two 256x64 banks, the lane at 53% in a 127.12 x 63.72 um
die, the top at 206.28 x 310.23 um around it, the hold repair by class and
the revision rebuilt on that base. The figures below are still release
1.0's, and release 1.1's follow with its `make signoff` record in `runs/`.

**Status of release 1.0.** Both revisions of the tile are built by `make` from the RTL to
GDS. The base is laid out at 1,250 ps, the top at 1.5:1, and `make signoff`
on a clean checkout of commit d57a2be, the frozen base, gave **SIGNOFF
OPEN** at the lane and at the top (*make signoff of the base at commit
d57a2be*). The revision for the revised chip floorplan (request pins on the
west third of the south edge, 680 ps response and 625 ps interaction-list
budgets) is a scripted change on the base's routed top (`eco/`), with its
whole sign-off under the revision's configurations giving **SIGNOFF OPEN**
at the lane and at the top (*make signoff of both revisions, commits d57a2be
and f3e2549*). The revision moves 66 of the top's 25,851 instances (0.26%),
changes no cell of the clock tree, and keeps every clock arrival within 0.50
ps of the base. Both are open for one cause only: the lane's outline misses
the specification's 53% starting utilization and its 8,300 um2 goal, as
listed in `signoff/pending`, so the design is **not signed off**. RTL freeze
is declared at commit 00dbfae, the last change under `rtl/`.

**Release 1.0** is declared at commit f3e2549. Its build keeps every base
stage of d57a2be unchanged, and the figures below come from it. The commits
after it up to this README change records and documents only. For both
revisions, every check of the sign-off command and every own check passes
except the lane's outline, which is open in two rows of `signoff/pending`;
the hand-off views of both revisions are built by `make handoff`
(*Rockrose-WFE tile: integration notes*). While those rows stand, neither
revision is signed off.

The documents are in `doc/`: *Rockrose-WFE tile: implementation plan*
(formats, pipelines, clocks, floorplan, budgets), *Rockrose-WFE tile:
interface* (ports, registers, collisions), *Rockrose-WFE tile: integration
notes* (hand-off views of both revisions) and *Rockrose-WFE tile: design
review*. Runs and their records are in `runs/` (table in `runs/runs.rst`).
The tools and the steps that each runs are in `tools/README.rst`.

## Targets and results

Base figures come from *make signoff of the base at commit d57a2be*,
revision figures from *make signoff of both revisions, commits d57a2be and
f3e2549*. *Sign-off* is the whole `signoff run` of that level, and its
figures are in `runs/signoff.csv`. *Checks* are the project's own
(`checks/`), on the placed databases unless the row says otherwise. SRAM
paths rest on the kit's typical-only SRAM views, and power and IR drop on
the specification's macro powers, so those figures are estimates.

| target (specification) | limit | lane | top, base | top, revision | tile, base / revision | run |
|---|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,250 ps, setup slack >= 0 | +88.0 ps | +210.1 ps | +210.1 ps | +78.7 / +78.7 ps flat | sign-off; flat timing |
| hold at FF (and SS, TT) | slack >= 0 | +7.5 ps | +11.4 ps | +11.4 ps | +9.1 / +9.1 ps flat | sign-off; flat timing |
| scan shift mode at 100 MHz, setup / hold | slack >= 0 | +5,383 / +7.5 ps | +467 / +11.4 ps | +467 / +11.4 ps | +457 / +9.1 ps flat, both | sign-off; flat timing |
| response in (revision 680 ps) | slack >= 0 | | +457.3 ps at 500 ps | +277.3 ps at 680 ps | | flow timing (*Revision for the revised chip floorplan*) |
| interaction lists out (revision 625 ps) | slack >= 0 | 685 ps budget from the start | +481.4 ps at 500 ps | +356.4 ps at 625 ps | | flow timing |
| request pins | west third of the south edge (revision) | | west edge, M4 | 66 on M5, x 8.1 to 33.0 um of 84 um | | checks (revision pins) |
| clock arrivals of the revision | within 5 ps of the base | 0.00 ps | | 0.50 ps (slow), 0.28 ps (fast) | | checks (revision clocks) |
| instances changed by the revision | 3% of each level | 0 of 19,070 | | 66 moved of 25,851 (0.26%), clock tree unchanged | | checks (revision disturbance) |
| uncertainty, port budgets, 5% derates | as locked | applied | applied | applied, revised budgets judged | | sign-off sdc, constrained |
| clock skew | 100 ps | 16.6 ps | 28.7 ps | 28.6 ps | 34.7 ps flat | sign-off; flat timing |
| clock insertion delay | 595 ps | 177 ps | 332 ps | 332 ps | 360 ps flat (late) | sign-off; flat timing |
| static IR drop per rail | 3% (1.5% a level) | 1.10% | 0.61% | 0.61% | 1.71% (sum) | sign-off ir |
| SLVT share of cells | 35% | 1.5% | 1.4% | | 1.5% | checks (placed) |
| lane visit loop (8 units) | 7 cycles | 7 | | | | testbench workload |
| response flit to interaction-list entry | 12 cycles | | | | 10 | testbench workload |
| channels between lanes | 12 um | | 5.95 um | same | | checks |
| top outline | about 1.5:1, taller N-S | | 1.500:1 (252.02 x 378.00 um) | same | | checks |
| lane outline | 2:1, wider E-W | 2.001:1 | | | | checks |
| lane starting utilization | 53% | **28.3%** (open) | | | | checks; both R90 trials |
| lane die area (goal at RTL freeze) | at most 8,300 um2 | **14,934.6 um2** (open) | | | | sign-off goals |
| cells (estimate) | lane 26,000, top 15,000, tile 119,000 | 15,330 | 12,441 | 12,441 | 73,761 synthesized | sign-off size, levels |
| SRAM macros | 17 | 3 | 5 | 5 | 17 | sign-off macros |
| routing layers | lane M1-M6, top M1-M7 | M6 | M7 | M7 | | sign-off routing; checks |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | | sign-off drc, lvs, routing |
| coverage (lines, branches) | 90% | 99.4%, 98.9% | 99.7%, 99.5% | 99.7%, 99.5% | | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | 29, 20 | | sign-off mutants |

## Closed and open

Closed: the trial netlist through placement, the first full pass of both
levels, the six cases of the plan's second review and the four of its third,
the top at 1.5:1 (*Top outline trial at 1.5:1*), the plan's sizes from
measured figures, the reading of the base with the revision's budgets
(*Reading of the base before the freeze*), the frozen base's `make signoff`,
and the revision: its scripted change on the frozen routed top, its sign-off
at both levels under its own configurations with the revised budgets judged,
its own checks (clock arrivals, disturbance counts, pins) and flat timing,
and the hand-off views and integration notes of both revisions (*Revision
for the revised chip floorplan*, *Hand-off views, first build*).

Open:

| item | figure | cause |
|---|---|---|
| lane starting utilization (`lane_utilization`) | 28.3% against 53% | Two trials with the node buffer turned R90 left 602 and 560 router violations at its pin face. The kit's M4 is right-way and rectangles only and no via fits inside its 24 nm pins, so the lane is 2:1 at the upright node buffer's height (*Lane floorplan trial: node buffer turned R90* and its second attempt). A third attempt needs a cause that those trials did not attack, and none was found. |
| lane outline goal (`wfe_lane*:goals:die_area_um2`) | 14,934.6 um2 against at most 8,300 um2 | the same cause; at the top the lane's open run leaves `levels` open in both revisions |

Weaknesses that stand, with their reasons in the records:

* Three mutants survive the benches; no port shows them (testbench notes,
  *Mutants that survive*).
* The sign-off's DRC deck runs on sampled windows (36 of 162 in the lane,
  198 of 988 in the top), and ASAP7 has no LVS deck, so LVS traces metal to
  the cells' pins.
* The lane's rtl proof leaves 136 of 13,881 compare points (sums in the
  test units) to 20,000 random cycles.
* SRAM paths rest on typical-only views, and power and IR drop on the
  specification's macro powers.
* The top is timed by the lane's Liberty views; the tile is timed flat only
  by the own check (*Flat timing of the tile*).
* `req_ready` is not registered at its pin and reaches registers 220 um
  away; it meets its 600 ps budget with 226 ps to spare (*Reading of the
  base before the freeze*).
* In the revision the request port buffers stand 25 to 40 um from their
  new pins, because the rows along the south edge are full and no other
  cell was moved to make room (*Revision for the revised chip floorplan*).
* The hand-off SPEF of each corner is a copy of one extraction, since the
  kit has one set of extraction rules here.
* The cell counts lie below the specification's estimates (lane 15,330
  against 26,000, tile 73,761 synthesized against 119,000). No function was
  added to reach them (*Sizing: opening-test units per lane*).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference
model's self-check and the generated cases; the sign-off command's lock,
design, bench, coverage and mutant checks at both levels; the lane through
placement and its equivalence with the RTL; the top through placement; the
early sign-off on both placed designs; and the project's own checks of the
placed designs. `make model` runs the protocol models (outside CI).

`make signoff` runs `make signoff-base` and then `make signoff-revision`.
The first rebuilds both levels from the RTL to GDS and the lane's views,
runs the whole sign-off at each level, the own checks and the flat timing of
the tile. The second makes the revision from the base's routed databases
(`make eco`), runs the whole sign-off of both levels under the revision's
configurations (`signoff/wfe_lane_eco.toml`, `signoff/wfe_top_eco.toml`),
the revision's own checks (`make checks-revision`: clock arrivals,
disturbance counts, pins), its flat timing, and builds the hand-off views of
both revisions (`make handoff`) in `build/handoff/base/` and
`build/handoff/eco/`: GDS of the top (lanes merged) and of the lane, final
netlists, SPEF per corner, the top's and the lane's LEF and Liberty (slow,
typical, fast), SDC by mode that needs no sign-off SDC script, the sign-off
reports and a manifest. Nothing built is committed. `make run-pictures`
draws the pictures above from the final DEFs.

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
| `handoff/` | the hand-off views and their port reading |
| `tools/` | the tool-specific make macros, synthesis script and hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, sign-off figures and pictures |
