# Rockrose-WFE tile

The Rockrose-WFE tile is the walk-group fetch engine of an N-body tree-code
accelerator. It walks the tree for groups of 16 nearby particles, fetches
tree nodes from remote memory through a network stop, caches them, and sends
interaction lists to four force pipelines. Four hardened walk lanes
(`wfe_lane`, each with a node buffer in two 256x64 banks and two 32x46 stack
macros) sit under a shared top (`wfe_top`: response unpacker, 8-entry miss
table, 1,024-node four-way cache in five 256x128 macros, crossbar, request
port and APB registers). It is built in ASAP7 at 800 MHz.

<img src="runs/wfe_top_layout.png" alt="wfe_top routed, the four lanes on the east side" width="200">
<img src="runs/wfe_lane_layout.png" alt="wfe_lane routed, the two node buffer banks at the west edge" width="360">

**Status.** Release 1.2 is declared at commit acdb07c, and the design is
**signed off**. `make signoff`, run once as one command on a clean checkout
of that commit with nothing built before it, built both levels from the RTL
to GDS, signed off the base and the revision at both levels, ran the own
checks and the flat timing of the tile, and built the hand-off views of both
revisions in 92.0 minutes (*make signoff of release 1.2 at commit
acdb07c*). Every level of both revisions gave **SIGNOFF PASS**, the pending
list is empty, and every own check passes. Both hand-off manifests name the
clean commit acdb07c. RTL freeze stands at commit e590d63: release 1.2
changed nothing under `rtl/`.

Release 1.2 differs from release 1.1 in the lane limits, which now name a
power only for the macros that the lane holds, so the sign-off judges the
lane's power and static drop itself; in the top, which takes each lane's
power from the lane's own run; in the revision, whose request port buffers
now stand beside their new pins; and in `make signoff`, which keeps the
committed tree unchanged until the manifests are written. The commits after
acdb07c change records and documents only.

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

Figures come from *make signoff of release 1.2 at commit acdb07c* unless the
row says otherwise. *Sign-off* is the whole `signoff run` of that level,
and its figures are in `runs/signoff.csv`. *Checks* are the project's own
(`checks/`), on the placed databases unless the row says otherwise. SRAM
paths rest on the kit's typical-only SRAM views, and power and IR drop on
the specification's macro powers, so those figures are estimates.

| target (specification) | limit | lane | top, base | top, revision | tile, base / revision | run |
|---|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 1,250 ps, setup slack >= 0 | +89.7 ps | +194.7 ps | +194.7 ps | +80.4 / +80.4 ps flat | sign-off; flat timing |
| hold at FF (and SS, TT) | slack >= 0 | +5.8 ps | +9.2 ps | +9.2 ps | +8.6 / +8.6 ps flat | sign-off; flat timing |
| scan shift mode at 100 MHz, setup | slack >= 0 | +5,425 ps | +447.3 ps | +447.3 ps | +438.8 / +438.8 ps flat | sign-off; flat timing |
| response in (revision 680 ps) | slack >= 0 | | +460.5 ps at 500 ps | +280.5 ps at 680 ps | | flow timing of release 1.1 (*Revision on release 1.1's base*); sign-off slack in 1.2 |
| interaction lists out (revision 625 ps) | slack >= 0 | 685 ps budget from the start | +485.8 ps at 500 ps | +360.8 ps at 625 ps | | flow timing of release 1.1; sign-off slack in 1.2 |
| request pins | west third of the south edge (revision) | | west edge, M4 | 66 on M5, x 8.1 to 33.0 um of 68.8 um; port buffers 1.3 to 1.5 um from their pins | | checks (revision pins); *Request port buffers beside their pins* |
| clock arrivals of the revision | within 5 ps of the base | 0.00 ps | | 0.27 ps (slow), 0.17 ps (fast) | | checks (revision clocks) |
| instances changed by the revision | 3% of each level | 0 of 18,836 | | 66 moved of 24,914 (0.26%), clock tree unchanged | | checks (revision disturbance) |
| uncertainty, port budgets, 5% derates | as locked | applied | applied | applied, revised budgets judged | | sign-off sdc, constrained |
| clock skew | 100 ps | 26.2 ps | 33.3 ps | 33.3 ps | 59.9 ps flat, both | sign-off; flat timing |
| clock insertion delay | 595 ps | 173 ps | 318 ps | 318 ps | 358 ps flat (late), both | sign-off; flat timing |
| static IR drop per rail | 3% (1.5% a level) | 0.49% (VDD), 0.45% (VSS) | 0.77% (VDD), 0.48% (VSS) | same | lane and top add to 1.26% | sign-off ir |
| power (workload, TT) | | 24.22 mW | 142.1 mW (lanes at their own 24.22 mW) | same | | sign-off power |
| SLVT share of cells | 35% | 2.9% | 0.1% | | 2.3% | checks (placed) |
| lane visit loop (8 units) | 7 cycles | 7 | | | | testbench workload |
| response flit to interaction-list entry | 12 cycles | | | | 10 | testbench workload |
| channels between lanes | 12 um | | 5.98 um | same | | checks |
| top outline | about 1.5:1, taller N-S | | 1.504:1 (206.28 x 310.23 um) | same | | checks |
| lane outline | 2:1, wider E-W | 1.995:1 (127.12 x 63.72 um) | | | | checks |
| lane starting utilization | 53% | 53.0% | | | | checks |
| lane die area (goal at RTL freeze) | at most 8,300 um2 | 8,099.8 um2 | | | | sign-off goals |
| cells (estimate) | lane 26,000, top 15,000, tile 119,000 | 15,340 | 12,476 | 12,476 | 73,836 synthesized | sign-off size, levels |
| SRAM macros | 17 | 4 | 5 | 5 | 21 (node buffer in two banks) | sign-off macros |
| routing layers | lane M1-M6, top M1-M7 | M6 | M7 | M7 | | sign-off routing; checks |
| DRC, LVS, router violations | clean | 0, pass, 0 | 0, pass, 0 | 0, pass, 0 | | sign-off drc, lvs, routing |
| coverage (lines, branches) | 90% | 99.4%, 98.9% | 99.7%, 99.5% | 99.7%, 99.5% | | sign-off coverage |
| mutants (all, control) | 26 of 30, 14 of 20 | 28, 20 | 29, 20 | 29, 20 | | sign-off mutants |

The tile has 21 macros against the specification's estimate of 17, because
each lane holds its node buffer in two `fakeram_256x64` banks: one 84 um
`fakeram_256x128` was taller than a 2:1 lane at 53%, and both trials with it
turned R90 failed at its pin face (*Lane floorplan with the node buffer in
two banks*).

## Closed and open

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

Open: nothing on the pending list.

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
placed designs. `make model` runs the protocol models (outside CI).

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
