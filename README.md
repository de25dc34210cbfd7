# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block is taken through the kit
update by ECO, and the ECO's layout is the one handed off, with 1,152 spare
cells and a metal-only fix flow.

Release 1.3 is the derivative of release 1.2.1 in a smaller outline. The same
RTL and netlist fill a 2:1 core of 329.886 by 164.700 um at 52.00%, against
50.92% in the freeze outline, and the die shrinks from 57,664 to 56,487 um2.
The floorplan script places the SRAMs, pins, grid and spares again from the
new core, and the clock stage now sizes the root below each clock gate by its
load, which takes 2.25 mW off the frozen block's standard-cell power. The new
frozen layout is R10, and its kit-update ECO is the hand-off layout. The
review points of release 1.2.1 are N1 to N5 in `doc/design_review.rst`,
section 1.7, and the run record is `runs/r10_release13.rst`.

![Placed hand-off layout of gse, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The routed picture of the hand-off layout is `doc/images/gse_eco_layout.png`,
the congestion map of the first global route is
`doc/images/gse_congestion.png`, and the registers by unit and clock gating
are drawn in `doc/images/gse_gated_release13.png` (run W12S's activity, drawn
by `make power-image`).

## Targets and results

The figures of release 1.3 come from runs W12 and W12S:
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit
5fbe8e2 with an empty build folder, which built the frozen layout R10 and its
ECO, ran the own checks on both and the whole sign-off of `gse` (W12) and
`gse_eco` (W12S). The figures of release 1.2.1 come from runs W11 and W11S on
commit a42ab89 (`runs/r9_release121.rst`). Every run is listed in
`runs/runs.rst`.

| Target | Specification | 1.2.1 hand-off, W11S (a42ab89) | 1.3 frozen R10, W12 (5fbe8e2) | 1.3 hand-off, W12S (5fbe8e2) | State |
|---|---|---|---|---|---|
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 21.4 mW in the workload run | 17.57 mW | 15.08 mW | 15.34 mW | met |
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +37.8 ps at SS, hold +12.5 ps at FF | +38.0 ps, +12.8 ps | +36.9 ps, +13.6 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Clock pins | slew at most 60 ps at TT | 18.9 ps, 0 of 17,627 pins over | 25.8 ps, 0 pins over | 27.6 ps, 0 pins over | met |
| Scan shift | 100 MHz, 24 chains within 5% | +1,158.4 ps | +1,193.5 ps; 24 chains of 734 and 735 flops, shifted on the routed netlist | +1,192.4 ps; the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | every port at its budget; the timing models agree with sign-off within 3.4 ps by port group at a test top (H1) | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 50.92% (open) | core 329.9 by 164.7 um (2.003 to 1), 52.00% at the floorplan | outline, pins, SRAMs and grid of R10 kept | met |
| Die area | at most 57,664 um2 | 57,664 um2 | 56,487 um2 (334.206 by 169.020 um) | 56,487 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | 645 south, 165 north, on M5 and M7 | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 um on M1, 0 router violations | signal wires on M2 to M7, 0 um on M1, 0 router violations | 0 um on M1, 0 router violations | met |
| SLVT share | at most 28% of cells | 9.2% of 105,346 cells | 15.2% of 103,510 cells | 13.6% of 103,793 cells | met |
| Static IR drop | at most 2.5% per rail | 1.77% (12.4 mV) | 1.86% (13.0 mV) | 1.88% (13.2 mV) | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s, 41,081 cycles | 383.2 M/s, 41,081 cycles in the workload run | same RTL and bench | open |
| Banned cells | none after the kit update | 0 | 1,893 replaced by the ECO | 0 | met |
| Changed cells | under 5% beyond the replacements | 1.02% | n/a | 1.01% (1,037 of R10's 102,310 logic cells), spares unchanged | met |
| Spare cells | about 1% of the cells, clustered, within reach | all 1,200 spare and tie cells as in R9 | 1,152 in 48 clusters (1.11%), every cell within 41.4 um | all 1,200 spare and tie cells as in R10 | met |
| DRC and LVS | none | 0 markers in draws 1 to 5, LVS clean | 0 markers in draws 1 and 2 (189 of 578 windows), LVS clean | 0 markers in draws 1 to 5 (295 of 578 windows), LVS clean | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | same RTL; mutants pass | same RTL | met |
| Metal-only fix | a late fix in the metal masks alone | patch A 2 spares, patch B 24; W11M OPEN | n/a | patch A: 2 spares, 7 nets; patch B: 24 spares with 1 flop, 55 nets; no other net rerouted, M1 mask unchanged, both proved against synthesis and RTL (M8); patch B's whole sign-off OPEN on the rate goal alone (W12M) | met |

## State

The frozen layout R10 (run W12), its hand-off ECO (run W12S) and patch B of
the metal fix (run W12M) each end in SIGNOFF OPEN, with every check passed
and only the rate goal open, which the pending list carries. The block is
not signed off, since only SIGNOFF PASS is.

```
SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
```

At the release bar, where an open item fails, each configuration ran
`signoff run --release -j 8` alone on the release clone's build, one after
the other (runs V9 to V11). Each ends in SIGNOFF FAIL on the open rate goal
alone, with every other check and the record check passed.

```
SIGNOFF FAIL gse (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF FAIL gse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
SIGNOFF FAIL gse_meco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
```

The power of the hand-off layout in the workload run is given below by kind
for releases 1.2.1 (run PW3) and 1.3 (PW4), in mW at TT. The units are in
`runs/r10_release13.rst`, section 3.4.

| Kind (mW) | 1.2.1, PW3 | 1.3, PW4 |
|---|---|---|
| Clock tree above the gates | 3.68 | 3.52 |
| Clock tree below the gates | 3.81 | 2.04 |
| Clock gates | 0.83 | 0.73 |
| Register clock pins | 2.80 | 2.80 |
| Register data | 1.20 | 1.21 |
| Combinational logic | 4.80 | 4.75 |
| Leakage | 0.45 | 0.29 |
| Standard cells | 17.57 | 15.34 |

Closed in release 1.3:

* N1, the outline. The 2:1 core of 6,109 sites by 610 rows holds the
  netlist at 52.00% (layout check of R10), and `own:layout:starting_utilization`
  has left the pending list. Placement and global route were judged before
  routing: no overflow after the router's extra rounds, 0 router violations,
  the congestion picture in `doc/images/gse_congestion.png`.
* N2, the clock roots below the gates. The tree builder sizes each root from
  a list down to BUFx4f, so 1,799 of the 1,805 synthesis gates drive a
  BUFx4f where 1,778 drove a BUFx24. The tree below the gates takes 2.04 mW
  against 3.81, leakage falls from 0.45 to 0.29 mW, and the worst clock pin
  is 27.6 ps at TT on the hand-off layout.
* N4, the drc draws. Draws 1 to 5 of the hand-off layout and 1 and 2 of the
  frozen layout found no marker (runs W12, W12S, D15 to D19). They judged 295
  and 189 of the smaller die's 578 windows.
* N5, the timing models. `make top-model` times the models below a test top
  with the port budgets carried to its ports, and every port group agrees
  with sign-off within 3.4 ps (run H1). A changed arc and a missing pin each
  fail it.
* Release runs: in a fresh clone of 5fbe8e2 with an empty build folder, `make
  signoff THREADS=8 SIGNOFF_FLAGS=--record` ran as one command to exit 0 in
  2 h 31 min (runs W12 and W12S), and `make meco-patches THREADS=8` as one
  command to exit 0 in 47 min (run M8), started once the clone's own checks
  and ECO were done, beside the frozen block's sign-off. Patch B's whole
  sign-off ran beside the ECO's sign-off (run W12M).
* N3, the release-bar runs. V9 to V11 ran alone, one after the other, and
  their verdicts are stated above: SIGNOFF FAIL on the open rate goal alone.
* CI: `.ci/run` on a fresh clone of 36a039a with an empty HOME passed in
  14 min 38 s (run C14); the later commits change documents only.

Open:

* The sustained rate, 383.2 M/s against 400 after three attempts
  (`runs/rate.rst`, `runs/rate_attempt2.rst`, `runs/rate_attempt3.rst`), kept
  as it was.
* 283 of the hand-off layout's 578 windows and 389 of the frozen layout's
  were judged by no drc draw. The M1 wire check over the whole die covers the
  shape that broke V0.M1.AUX.3 in release 1.2 there, and no other rule.
* The hand-off models' clock-to-output arcs carry no derate, so a top must
  apply the block constraints' 5% derates itself (integration notes,
  section 12).
* M8 and W12M ran beside the sign-offs of `make signoff`, not after it.

## Releases

Release 1.3 is commit 5fbe8e2, with the frozen layout R10 in the derivative
outline and its ECO (runs W12, W12S, M8, W12M, D15 to D19, PW4, H1); the
commits after it hold records, documents, the path breakdown script and its
bad case only. It changes the core size and the clock stage's root cells
(`flow/settings.tcl`, `flow/cts.tcl`), writes the route guides for the
congestion picture, and adds the top-level model check (`make top-model`).
`git checkout 5fbe8e2` and `make signoff` build it; `make meco-patches` then
runs the qualification patches and the bad patch, `signoff run
signoff/gse_meco.toml -D patch=B` signs patch B off, and `make top-model
top-model-bad` times the hand-off models at a test top once the ECO's
sign-off has run.

Release 1.2.1 is commit a42ab89, with the frozen layout R9 and its ECO (runs
W11, W11S, M7, W11M, D10 to D14, PW3, U5); the commits after it hold records
and documents only. It changes the bottom routing layer and the SRAM clock
buffers (`flow/settings.tcl`, `flow/cts.tcl`), adds the M1 wire check and the
power breakdown of the gated netlist, and removes the route stage's per-net
reroute list. `git checkout a42ab89` and `make signoff` build it; `make
meco-patches` then runs the qualification patches and the bad patch, and
`signoff run signoff/gse_meco.toml -D patch=B` signs patch B off.

Release 1.2 is commit 959898a (design, constraints and layout scripts of
56efef1, runs W10, W10S, M6, D8, D9). It ended in SIGNOFF FAIL on drc and
clocks and is replaced by 1.2.1. Release 1.1 is commit 148f806, with the
frozen layout R7 and its ECO (runs W8, W8S, M4, M4S, V4 to V6,
`runs/w8_r7.rst`). Release 1.0 is commit 88e065b, whose design, constraints
and layout scripts are those of commit 7dde52c (run W6,
`runs/w6_make_signoff.rst`). Each stays buildable from its own commit, in
its own outline: clone the repository, `git checkout a42ab89` (or `959898a`,
`148f806`, `88e065b`) with an empty build folder, then `make signoff`, and
for 1.1, 1.2 and 1.2.1 `make meco-patches`. Releases 1.0 to 1.2.1 use the
freeze outline (57,664 um2), release 1.3 the derivative one (56,487 um2).
Their figures are kept in `runs/runs.rst` and in the run records.

## Hand-off

`make handoff` writes the views for the top level into `build/handoff/`, from
the ECO's routed database and merged GDS: `gse.gds`, `gse.v`, `gse.lef`,
`gse_ss.lib` and `gse_ff.lib`, `gse_ss.spef` and `gse_ff.spef`, the
constraints of each mode (`gse_func.sdc`, `gse_shift.sdc`) and the list of
changed instances (`changed_instances.txt`). The wires are extracted once in
OpenROAD from the ECO's DEF, as sign-off extracts them, so the views' worst
slacks agree with sign-off's (runs R6V, W8 and W10S), and the two SDC views are written by
the slow corner's session with every port budget as a number. None of them is committed. The
integration notes (`doc/integration.rst`) say how each view is made and what
the top level must provide.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, unit benches, scan and reset benches, simulation models |
| `model/` | Transaction-level reference model and recall report |
| `tests/` | Case generator, generated cases and bad inputs (`tests/cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, pins, scan, placement, clock tree, routing and view scripts |
| `eco/` | Kit update and the ECO stages on the frozen layout; metal-only fix flow and its patches (`eco/patches/`) |
| `tools/` | Tool commands, synthesis script, ECO hooks, versions and log excerpts (`tools/README.rst`) |
| `scripts/` | Layout, spare, scan, reset, clock-gate, gate-level, cell-count, banned-cell, RC and change-count checks, top-level model check, power and path breakdowns, pictures |
| `signoff/` | Sign-off configurations of the frozen block, the ECO and a metal fix, the specification's limits, the pending list |
| `doc/` | Specification, interfaces, units, heap, floorplan, verification plan, design review, integration notes |
| `runs/` | Runs table and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions and steps. OpenROAD draws the layout pictures and
KLayout merges the GDS. Verilator runs the testbench as sign-off does.

## Test command

```
make ci
```

It runs the model self-test, the unit benches and the testbench's runs on a
crowded visited table (`make -C tb arrival`), `signoff run` with `lock`,
`design`, `bench`, `mutants` and `coverage`, the flow through global placement
with its equivalence proof and layout checks, `signoff run --early` on the
placed DEF, and the bad inputs of the project's own checks.

`make image-congestion` draws the congestion picture from the route stage's
guides, and `make top-model` times the hand-off models below a test top
against the ECO's sign-off (both outside `make ci`).

`make check-arrival-mutants` applies the front-end mutants of the test cases
to copies of the RTL and expects each crowded-table run to fail on its own
mutant. It took 21 minutes and is not part of `make ci`.

`make signoff` builds the frozen layout to GDS, runs the project's own checks
on it, applies the kit update and the ECO, builds the hand-off views, runs the
own checks on the ECO, then the whole sign-off of `signoff/gse.toml` and of
`signoff/gse_eco.toml`, one after the other, and ends with the power breakdown
of the hand-off layout (`make power-breakdown`, `make power-image`). `make
meco-patches` then runs the metal-only fix flow on patches A and B and the
bad patch from the ECO's database, with the mask report and both proofs of
each patch, and `signoff run signoff/gse_meco.toml -D patch=B` signs patch B
off.
