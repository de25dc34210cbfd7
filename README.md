# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block was taken through the kit
update by ECO, and the ECO's layout is the one handed off.

Release 1.1 adds 1,152 spare cells to the frozen layout and a metal-only fix
flow that maps a late RTL change onto them. Its frozen layout is R7.

![Placed hand-off layout of gse, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The routed picture is `doc/images/gse_eco_layout.png`.

## Targets and results

The figures of release 1.1 come from run W8 (`runs/w8_r7.rst`): in a clone
of commit ce431c9 with its own build folder, pulled to commit 148f806 (RTL
442c67f), the targets of `make signoff` built the frozen layout R7 with its
spares and the kit-update ECO of R7, ran the own checks on both, wrote the
hand-off views and ran the whole sign-off of both configurations with
`--record` (runs W8, W8C, W8S). R7 is layout R6 of run W7 with the wires of
130 nets around one DRC marker routed again; its cells and places are those
of R6. In the same checkout `make meco-patches` ran the metal-only fix flow
(run M4) and `signoff run signoff/gse_meco.toml -D patch=B --record` signed
patch B off (run M4S). The runs are listed in `runs/runs.rst`.

| Target | Specification | Frozen block R7, W8 | ECO of R7 (hand-off), W8S | State |
|---|---|---|---|---|
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +32.7 ps at SS, hold +13.6 ps at FF | setup +19.6 ps, hold +14.3 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Scan shift | 100 MHz, 24 chains within 5% | setup +1,197.3 ps; 24 chains of 734 and 735 flops, shifted on the routed netlist | +1,196.3 ps; the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 52.36% at the floorplan, 52.60% with the spares | outline, pins, SRAMs and grid of R7 kept | met |
| Die area | at most 57,664 um2 (freeze outline) | 57,664 um2 | 57,664 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 router violations | 0 router violations | met |
| SLVT share | at most 28% of cells | 16.3% of 115,291 cells | 14.4% of 115,556 cells | met |
| Static IR drop | at most 2.5% per rail | 1.33% (9.3 mV) | 1.35% (9.5 mV) | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s in the workload run (389.9 to 391.8 with the arrival check, not taken in) | same RTL | open |
| Banned cells | none after the kit update | 2,296 of 6 masters | 0 | met |
| Changed cells | under 5% beyond the replacements | n/a | 0.77% (874 of R7's 114,091 logic cells), spares unchanged | met |
| Spare cells | about 1% of the cells, clustered, within reach | 1,152 in 48 clusters (1.01%), every cell within 43.9 um, control registers' median 11.6 um | all 1,200 spare and tie cells as in R7 | met |
| DRC and LVS | none | 0 markers judged, LVS clean | 0 markers judged, LVS clean | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches; mutants 96.7% | same RTL | met |
| Power | reported | 62.4 mW in the workload run, 37.4 mW in the SRAMs | 62.7 mW, 37.5 mW in the SRAMs | reported |
| Metal-only fix | a late fix in the metal masks alone | patch A: 7 spares, proved, timed; patch B: 27 spares with 1 flop, proved, whole sign-off OPEN on the rate goal alone (run M4S) | base layers, ports, pins, outline and supply layers held | met |

## State

Both configurations of release 1.1 end in SIGNOFF OPEN, with the sustained
rate as the only open item, listed in `signoff/pending`. The block is not
signed off.

```
SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable:
    antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable:
    antenna, rebuilt, levels, faults, record
```

Closed: the full-size RTL with all 14 macros, its testbench and reference
model; the frozen layout R7 with 1,152 spare cells to a merged GDS; the kit
update (`eco/`), whose ECO leaves no banned cell, changes 0.77% of the logic
cells beyond the replacements, keeps every spare, and passes every check of
`signoff/gse_eco.toml` but the rate goal, its equivalence proved against the
RTL synthesized with the updated views; the hand-off views, whose timing
agrees with sign-off's within 0.1 ps on the worst paths (run W8); the
metal-only fix flow, with patch A proved against the patched synthesis and
the patched RTL and timed, patch B proved against the patched synthesis and
signed off in `signoff/gse_meco.toml` with its base layers, ports, pins,
outline and supply layers unchanged, and the bad patch stopped at the spare
map with the missing spares named (runs M4, M4S).
The project's own checks (layout, spare, scan shift, reset, gate-level
random-start, cell count, banned-cell, RC, change-count, metal-fix report)
pass on both layouts, and each was seen to fail on its bad input.

Open:

* The sustained rate, 383.2 M/s against 400 after three attempts
  (`runs/rate.rst`, `runs/rate_attempt2.rst`, `runs/rate_attempt3.rst`). The
  third attempt, a front-end arrival check, gave 389.9 to 391.8 M/s on its
  own branch but starts at 61.11% utilization against 52%.
* The proof of patch B's netlist against the patched RTL ended undecided
  (exit 2, 547 registers without a partner) on the ECOs of R6 and R7. Its
  proof against the patched synthesis and sign-off's equivalence check both
  passed.
The RTL was frozen at commit 24ee5f6. One change followed, with its reason
(specification, section 11), and the outline stays at the freeze size of
57,664 um2. The block is flat, with one level, so flat timing across a
hierarchy does not apply.

## Releases

Release 1.1 is commit 148f806, and the commits after it change records and
documents only. It adds the spare cells (`flow/spares.tcl`,
`doc/floorplan.rst` section 9), the metal-only fix flow (`eco/metal_*`,
`mk/meco.mk`, `signoff/gse_meco.toml`, `doc/integration.rst` section 11)
with its qualification patches in `eco/patches/`, an independent reference
for the ECO's equivalence check (the RTL synthesized with the kit update's
views), hand-off views extracted as sign-off extracts, and a placement
picture. `git checkout 148f806` and `make signoff` build it; `make
meco-patches` then runs the qualification patches and the bad patch. An
earlier candidate, commit d0f41cb, built layout R6, whose own sign-off failed
DRC on one marker (run W7); it is not a release. `signoff run --release`
ran once on each configuration of 1.1 (runs V4 to V6, `runs/w8_r7.rst`
section 7): `gse` SIGNOFF FAIL, 28 passed, `gse_eco` and `gse_meco`
SIGNOFF FAIL, 29 passed, each failing on the goals alone, since the rate
goal is open and the release bars fail an open item.

Release 1.0 is commit 88e065b, whose design, constraints and layout scripts
are those of commit 7dde52c (run W6, `runs/w6_make_signoff.rst`). It stays
buildable: `git checkout 88e065b` and `make signoff` build layout R5, its
ECO and the views of 1.0. Its figures were the following.

| Figure | Frozen block R5, W6 | ECO of R5, W6 |
|---|---|---|
| Setup at SS, hold at FF | +22.6 ps, +8.0 ps | +10.8 ps, +9.0 ps |
| Cells, SLVT share | 110,508, 14.2% | 111,781, 12.0% |
| IR drop, power | 1.50%, 62.2 mW | 1.53%, 62.5 mW |
| Changed cells beyond the replacements | n/a | 2.67% |
| Sign-off | SIGNOFF OPEN, goals | SIGNOFF OPEN, goals |
| `signoff run --release` (V1, V2) | SIGNOFF FAIL, goals | SIGNOFF FAIL, goals |

## Hand-off

`make handoff` writes the views for the top level into `build/handoff/`, from
the ECO's routed database and merged GDS: `gse.gds`, `gse.v`, `gse.lef`,
`gse_ss.lib` and `gse_ff.lib`, `gse_ss.spef` and `gse_ff.spef`, the
constraints of each mode (`gse_func.sdc`, `gse_shift.sdc`) and the list of
changed instances (`changed_instances.txt`). The wires are extracted once in
OpenROAD from the ECO's DEF, as sign-off extracts them, so the views' worst
slacks agree with sign-off's (runs R6V and W8), and the two SDC views are written by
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
| `scripts/` | Layout, spare, scan, reset, gate-level, cell-count, banned-cell, RC and change-count checks, pictures |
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
own checks on the ECO, and then the whole sign-off of `signoff/gse.toml` and
of `signoff/gse_eco.toml`, one after the other. `make meco-patches` then runs
the metal-only fix flow on patches A and B and the bad patch from the ECO's
database, and `signoff run signoff/gse_meco.toml -D patch=B` signs patch B
off.
