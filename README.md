# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block is taken through the kit
update by ECO, and the ECO's layout is the one handed off, with 1,152 spare
cells and a metal-only fix flow.

Release 1.2.1 closes the sign-off of release 1.2, the power-recovery release,
which ended in SIGNOFF FAIL on drc and clocks and is replaced by 1.2.1. The
RTL, testbench, synthesis, constraints, floorplan and ECO are those of 1.2.
The route stages now route from M2 up, so the router draws no M1 jog across
a pin (the cause of every V0.M1.AUX.3 marker of layouts R7 and R8), and the clock
stage gives each SRAM clock pin a buffer of its own, which the visited
table's leaf lacked. The new frozen layout is R9, and its kit-update ECO is
the hand-off layout. The review points of release 1.2 are T1 to T5 in
`doc/design_review.rst`, section 1.6, and the run record is
`runs/r9_release121.rst`.

![Placed hand-off layout of gse, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The routed picture of release 1.1 is `doc/images/gse_eco_layout.png`, and
the registers by unit and clock gating are drawn in
`doc/images/gse_gated_release11.png`, `doc/images/gse_gated_release12.png`
and `doc/images/gse_gated_release121.png` (run W11S's activity, drawn by
`make power-image`).

## Targets and results

The figures of release 1.2.1 come from runs W11 and W11S:
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit
a42ab89 with an empty build folder, which built the frozen layout R9 and its
ECO, ran the own checks on both and the whole sign-off of `gse` (W11) and
`gse_eco` (W11S). The figures of 1.2 come from runs W10 and W10S on commit
56efef1 (`runs/r8_clock_gates.rst`), those of 1.1 from runs W8 and W8S of
release 1.1, commit 148f806 (`runs/w8_r7.rst`). Every run is listed in `runs/runs.rst`.

| Target | Specification | 1.1 hand-off, W8S | 1.2 hand-off, W10S | 1.2.1 frozen R9, W11 | 1.2.1 hand-off, W11S | State |
|---|---|---|---|---|---|---|
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 21.4 mW in the workload run | 25.22 mW | 17.54 mW | 17.33 mW | 17.57 mW | met |
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +19.6 ps at SS, hold +14.3 ps at FF | +38.3 ps, +13.6 ps | +32.0 ps, +12.1 ps | +37.8 ps, +12.5 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Clock pins | slew at most 60 ps at TT | 41.9 ps | 63.9 ps at 1 pin (fail) | 17.3 ps, 0 of 17,627 pins over | 18.9 ps, 0 pins over | met |
| Scan shift | 100 MHz, 24 chains within 5% | +1,196.3 ps | +1,168.1 ps | +1,162.5 ps; 24 chains of 734 and 735 flops, shifted on the routed netlist | +1,158.4 ps; the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | every port at its budget | every port at its budget | met |
| Outline | 2:1 rectangle at 52% starting utilization | 52.36% (R7) | 50.92% (R8) | core 333.1 by 166.6 um, 50.92% at the floorplan | outline, pins, SRAMs and grid of R7 kept | open, listed |
| Die area | at most 57,664 um2 (freeze outline) | 57,664 um2 | 57,664 um2 | 57,664 um2 | 57,664 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | unchanged | 645 south, 165 north | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 router violations | 0 router violations | signal wires on M2 to M7, 0 um on M1, 0 router violations | 0 um on M1, 0 router violations | met |
| SLVT share | at most 28% of cells | 14.4% of 115,556 cells | 13.1% of 107,629 cells | 10.6% of 105,121 cells | 9.2% of 105,346 cells | met |
| Static IR drop | at most 2.5% per rail | 1.35% (9.5 mV) | 1.71% (12.0 mV) | 1.75% (12.2 mV) | 1.77% (12.4 mV) | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s, 41,081 cycles | same | 383.2 M/s, 41,081 cycles in the workload run | same RTL and bench | open |
| Banned cells | none after the kit update | 0 | 0 | 1,924 replaced by the ECO | 0 | met |
| Changed cells | under 5% beyond the replacements | 0.77% | 1.44% | n/a | 1.02% (1,065 of R9's 103,921 logic cells), spares unchanged | met |
| Spare cells | about 1% of the cells, clustered, within reach | 1,152, 43.9 um | 1,152, 43.8 um | 1,152 in 48 clusters (1.11%), every cell within 42.9 um | all 1,200 spare and tie cells as in R9 | met |
| DRC and LVS | none | 0 markers, LVS clean | 1 marker (V0.M1.AUX.3), and 1 more in draw 2 (fail) | 0 markers in draws 1 and 2, LVS clean | 0 markers in draws 1 to 5, LVS clean | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | same RTL | same RTL; mutants pass | same RTL | met |
| Metal-only fix | a late fix in the metal masks alone | patch A 7 spares, patch B 27 | patch A 2 spares, patch B 24 (whole sign-off not run) | n/a | patch A: 2 spares, 7 nets; patch B: 24 spares with 1 flop, 55 nets; no other net rerouted, M1 mask unchanged, both proved against synthesis and RTL (M7); patch B's whole sign-off OPEN on the rate goal alone (W11M) | met |

## State

The frozen layout R9 (run W11), its hand-off ECO (run W11S) and patch B of
the metal fix (run W11M) each end in SIGNOFF OPEN, with every check passed
and only the rate goal open, which the pending list carries. The block is
not signed off, since only SIGNOFF PASS is. Release 1.2 ended in SIGNOFF
FAIL on drc and clocks (runs W10 and W10S), and release 1.2.1 replaces it.

```
SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
```

The power of the hand-off layout in the workload run is given below by kind
for releases 1.1 (run PW1), 1.2 (PW2) and 1.2.1 (PW3), in mW at TT. The
units are in `runs/r9_release121.rst`, section 4.

| Kind (mW) | 1.1, PW1 | 1.2, PW2 | 1.2.1, PW3 |
|---|---|---|---|
| Clock tree above the gates | 6.97 (estimated) | 3.57 | 3.68 |
| Clock tree below the gates | 1.84 (estimated) | 3.80 | 3.81 |
| Clock gates | 0.04 | 0.83 | 0.83 |
| Register clock pins | 10.26 | 2.80 | 2.80 |
| Register data | 0.75 | 1.20 | 1.20 |
| Combinational logic | 5.03 | 4.84 | 4.80 |
| Leakage | 0.34 | 0.50 | 0.45 |
| Standard cells | 25.22 | 17.54 | 17.57 |

Closed in release 1.2.1:

* T1, the router's M1 jog. Every route stage routes from M2 up, and R9 has
  0 um of M1 wire (3,884 um in R8). `scripts/m1_wires.py` fails any routed
  DEF with an M1 wire or patch of the router, and runs on the frozen, ECO and
  metal-fix layouts. Sign-off's drc found no marker on the hand-off layout in
  draws 1 to 5 (311 of the die's 612 windows) nor on the frozen
  layout in draws 1 and 2 (runs W11, W11S, D10 to D14).
* T2, clock pin slew. Each SRAM clock pin has a buffer of its own, and the
  worst register clock pin is 17.3 ps at TT in R9 (74.0 ps in R8), with
  every SRAM clock pin below 58 ps; the ECO's clock-leaf step found no leaf
  to strengthen.
* T3, power by unit. `make power-breakdown` places each synthesis clock gate
  in the unit of its registers, and splits the clock tree above and below
  the gates (runs PW2 and PW3).
* T4, release runs, closed but for the release-bar runs: in a fresh clone of a42ab89 with an empty build folder,
  `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ran as one command to exit 0
  in 3 h 38 min (run W11, with W11S), and `make meco-patches THREADS=8` as one
  command to exit 0 in 58 min (run M7). M7 was started beside the frozen
  block's sign-off, once W11 had built the ECO, rather than after W11 ended.
  Patch B's whole sign-off ran in the same clone beside the ECO's sign-off
  (run W11M, 98 min).
  `signoff run --release` on `gse_eco` and `gse` (runs V7 and V8): not completed. The two were run side by side three times, and each time a
  memory guard of these runs stopped both when the machine's free memory fell
  below 3 GB: twice beside the CI run C13 and once with both at six jobs,
  after their bench, power and macro checks had passed. No release-bar
  verdict is stated for release 1.2.1.
* T5, the mutants check with `--seed 2` and a patience of 10 still scores
  83.3%, since the survivors' proofs run under a 20 s CPU limit that the
  patience does not raise (run U5); the six survivors stay settled by the
  project's own proofs and unit bench.

Open:

* The sustained rate, 383.2 M/s against 400 after three attempts
  (`runs/rate.rst`, `runs/rate_attempt2.rst`, `runs/rate_attempt3.rst`), kept
  as it was.
* The starting utilization is 50.92% in the frozen outline, against the 52%
  of the requirements, because the clock gates replace hold multiplexers
  (`own:layout:starting_utilization`).
* The tree builder puts a BUFx24 root below each of the 1,805 synthesis
  gates, which drives at most six registers. These roots leak 0.25 mW, half
  of the standard-cell leakage, and draw about 2.3 mW in the hand-off of
  release 1.2 (run PW2). Smaller roots below the gates are a power lever
  that release 1.2.1 does not take.
* `signoff run --release` was not run on `gse_meco` for release 1.2.1.
  `signoff run --release` did not complete on `gse_eco` or `gse` (runs V7
  and V8, stopped for memory), so release 1.2.1 has no release-bar verdict.
  One such run alone took 48 minutes on release 1.1.

## Releases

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
`runs/w6_make_signoff.rst`). Each stays buildable from its own commit: clone
the repository, `git checkout 959898a` (or `148f806`, `88e065b`) with an
empty build folder, then `make signoff`, and for 1.1 and 1.2 `make
meco-patches`. Their figures are kept in `runs/runs.rst` and in the run
records.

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
| `scripts/` | Layout, spare, scan, reset, clock-gate, gate-level, cell-count, banned-cell, RC and change-count checks, power breakdown, pictures |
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
