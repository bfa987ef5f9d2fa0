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

**Status.** Both levels are routed to GDS at 1,250 ps, and `make signoff`
on a clean checkout of commit fcb4504 gave **SIGNOFF PASS** at the lane and
at the top, in both modes at every corner (*make signoff at commit
fcb4504*). The design is still **not signed off**, because one of the
project's own checks is open: the lane's starting utilization is 28.3%
against 53%. The ECO revision (revised request pins, 680 ps response and
625 ps interaction-list budgets) and the hand-off are not started. RTL
freeze is declared at commit 00dbfae, the last change under `rtl/`. A later
RTL change needs a reason from a report, a review or a failing test.

The documents are in `doc/`: *Rockrose-WFE tile: implementation plan*
(formats, pipelines, clocks, floorplan, budgets), *Rockrose-WFE tile:
interface* (ports, registers, collisions) and *Rockrose-WFE tile: design
review*. Runs and their records are in `runs/` (table in `runs/runs.rst`).

## Targets and results

Figures come from the build of commit fcb4504 (RTL frozen at 00dbfae). *Sign-off*
means the whole `signoff run` of that level in `make signoff` (*make signoff at
commit fcb4504*); its figures
are in `runs/signoff.csv`. *Checks* are the project's own (`checks/`), on
the placed databases unless the row says final. SRAM paths rest on the
kit's typical-only SRAM views, and power and IR drop on the specification's
macro powers, so those figures are estimates.

| target (specification) | limit | lane | top | tile | run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,250 ps, setup slack >= 0 | +88.0 ps | +165.7 ps | +78.7 ps flat | sign-off; flat timing |
| hold at FF (and SS, TT) | slack >= 0 | +7.5 ps | +9.5 ps | +9.1 ps flat | sign-off; flat timing |
| scan shift mode at 100 MHz, setup / hold | slack >= 0 | +5,383 / +7.5 ps | +430 / +9.5 ps | +411 / +9.1 ps flat | sign-off; flat timing |
| uncertainty, port budgets, 5% derates | as locked | applied | applied | applied | sign-off sdc, constrained |
| clock skew | 100 ps | 16.6 ps | 30.3 ps | 31.1 ps | sign-off; flat timing |
| clock insertion delay | 595 ps | 177 ps | 317 ps | 353 ps (late) | sign-off; flat timing |
| static IR drop per rail | 3% (1.5% a level) | 1.10% | 0.70% | 1.80% (sum) | sign-off ir |
| SLVT share of cells | 35% | 1.5% | 2.6% | 1.7% | checks (placed) |
| lane visit loop (8 units) | 7 cycles | 7 | | | testbench workload |
| response flit to interaction-list entry | 12 cycles | | | 10 | testbench workload |
| channels between lanes | 12 um | | 5.95 um | | checks |
| top outline | about 1.5:1, taller N-S | | 1.379:1 | | checks |
| lane outline | 2:1, wider E-W | 2.001:1 | | | checks |
| lane starting utilization | 53% | **28.3%** (open) | | | checks; both R90 trials |
| cells (estimate) | lane 26,000, top 15,000, tile 119,000 | 15,330 | 12,441 | 73,761 synthesized, 87,037 placed | sign-off size, levels |
| SRAM macros | 17 | 3 | 5 | 17 | sign-off macros |
| routing layers | lane M1-M6, top M1-M7 | M6 | M7 | | sign-off routing; checks |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | | sign-off drc, lvs, routing |
| coverage (lines, branches) | 90% | 99.4%, 98.9% | 99.7%, 99.5% | | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | | sign-off mutants |


## Closed and open

Closed: the trial netlist of both levels through placement within 5% of the
period, the first full pass of both levels to GDS with the whole sign-off,
the flat timing and the own checks, coverage and mutants in CI, RTL freeze,
and the six cases of the plan's second review (*Rockrose-WFE tile: design
review*, every row closed).

Open:

| item | figure | cause |
|---|---|---|
| lane starting utilization (`lane_utilization` in `signoff/pending`) | 28.3% against 53% | Two trials with the node buffer turned R90 left 602 and 560 router violations at its pin face. The kit's M4 rules let no wire or via reach its pins along a face parallel to M4, so the lane is 2:1 at the upright node buffer's height (*Lane floorplan trial* and its second attempt). |
| ECO revision and hand-off | not started | |

Weaknesses that stand, with their reasons in the records:

* Three mutants survive both benches; no port shows them (testbench notes,
  *Mutants that survive*).
* The sign-off's DRC deck runs on sampled windows, and ASAP7 has no LVS
  deck, so LVS traces metal to the cells' pins (*First full pass*).
* The lane's rtl proof leaves 136 of 13,881 compare points (sums in the test
  units) to 20,000 random cycles.
* SRAM paths rest on typical-only views, and power and IR drop on the
  specification's macro powers.
* The top is timed by the lane's Liberty views; the tile is timed flat only by
  the own check (*Flat timing of the tile*).
* The cell counts lie below the specification's estimates (lane 15,330
  against 26,000, tile 73,761 synthesized against 119,000). No function was
  added to reach them (*Sizing: opening-test units per lane*).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the reference
model's self-check and the generated cases; the sign-off command's lock,
design, bench, coverage and mutant checks at both levels; the lane through
placement and its equivalence with the RTL; the top through placement; the
early sign-off on both placed designs; and the project's own checks of the
placed designs. `make signoff` rebuilds both levels from the RTL to GDS and
the lane's views, runs the whole sign-off at each level, the own checks and
the flat timing of the tile. `make model` runs the protocol models (outside
CI). `make run-pictures` draws the two pictures above from the final DEFs.

The hand-off views are built by `make lane-gds lane-views top-gds`: GDS,
final netlist, SPEF and DEF of each level in `build/<level>/6_final.*`, the
lane's LEF and Liberty (slow, typical, fast) in `build/wfe_lane/views/`, and
the constraints in `constraints/`.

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
| `tools/` | the tool-specific make macros, synthesis script and hooks |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records, sign-off figures and pictures |
