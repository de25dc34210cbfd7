# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block was taken through the kit
update by ECO, and the ECO's layout is the one handed off.

![Routed layout of the kit-update ECO of gse](doc/images/gse_eco_layout.png)

## Targets and results

The figures come from run W6 (`runs/w6_make_signoff.rst`): `make signoff`
from a clean checkout of commit 7dde52c (RTL 442c67f), which built the frozen
layout R5 and its ECO, ran the project's own checks on both, wrote the
hand-off views and ran the whole sign-off of both configurations with
`--record`. The runs are listed in `runs/runs.rst`.

| Target | Specification | Frozen block R5, W6 | ECO of R5, W6 | State |
|---|---|---|---|---|
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +22.6 ps at SS, hold +8.0 ps at FF | setup +10.8 ps, hold +9.0 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Scan shift | 100 MHz, 24 chains within 5% | `scan_en` timed as an input; 24 chains of 734 and 735 flops, shifted on the routed netlist | the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 52.36% at the floorplan | outline, pins, SRAMs and grid of R5 kept | met |
| Die area | at most 57,664 um2 (freeze outline) | 57,664 um2 | 57,664 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 router violations | 0 router violations | met |
| SLVT share | at most 28% of cells | 14.2% of 110,508 cells | 12.0% of 111,781 cells | met |
| Static IR drop | at most 2.5% per rail | 1.50% (10.5 mV) | 1.53% (10.7 mV) | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s in the workload run (389.9 to 391.8 with the arrival check, not taken in) | same RTL | open |
| Banned cells | none after the kit update | 1,923 of 7 masters (R4 count in the specification) | 0 | met |
| Changed cells | under 5% beyond the replacements | n/a | 2.67% (2,949 of the frozen logic cells) | met |
| DRC and LVS | none | 0 markers judged, LVS clean | 0 markers judged, LVS clean | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches; mutants 96.7% | same RTL | met |
| Power | reported | 62.2 mW in the workload run, 37.4 mW in the SRAMs | 62.5 mW, 37.5 mW in the SRAMs | reported |

## State

Both sign-off runs of W6 end in SIGNOFF OPEN, with every check passed but
goals, whose only miss is the sustained rate, listed in `signoff/pending`.
The block is not signed off.

Closed: the full-size RTL with all 14 macros, its testbench and reference
model; the frozen layout R5 to a merged GDS; the kit update (`eco/`), whose
ECO leaves no banned cell, changes 2.67% of the logic cells beyond the
replacements and passes every check of `signoff/gse_eco.toml` but the rate
goal; the hand-off views of the ECO layout. The project's own scan shift,
reset, gate-level random-start, cell count, banned-cell, RC, change-count and
layout checks pass on both layouts, and each was seen to fail on its bad
input. `scan_en` is timed in shift mode (run G1). Of the three survivors of
sign-off's mutant draw, mutants 11 and 97 are killed by unit benches and
mutant 101 is proved equal to the RTL after reset by a k-induction proof
(`make check-mutants`, `doc/verification.rst` section 8).

Open, and listed in `signoff/pending`: the sustained rate, 383.2 M/s against
400 after three attempts (`runs/rate.rst`, `runs/rate_attempt2.rst`,
`runs/rate_attempt3.rst`). The window figure reaches 400.6 only with no stall
at all. The third attempt, a front-end arrival check, was built, benched and
laid out on the branch `rate-attempt-3` (run Y2). It gave 389.9 to 391.8 M/s
and routed in the frozen outline, but it starts at 61.11% utilization against
the specification's 52%, so it was not taken into the design.

The RTL was frozen at commit 24ee5f6. One change followed, with its reason
(specification, section 11), and the outline stays at the freeze size of
57,664 um2. The block is flat, with one level, so flat timing across a
hierarchy does not apply.

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`. Its design, constraints and
layout scripts are those of commit 7dde52c, whose figures run W6 gives; the
later commits add tests, checks and documents only (`runs/w6_make_signoff.rst`,
section 5). `signoff run --release` was run once on each configuration in
the W6 checkout (runs V1 and V2). Both ended in SIGNOFF FAIL, with every
check passed (28 and 29, the record comparison included) but the goals, since
a release run allows no open item and the rate goal is 383.2 M/s against 400:

```
SIGNOFF FAIL gse (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF FAIL gse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults
```

Release 1.0 is therefore handed off with the rate goal open, and it is not
signed off.

## Hand-off

`make handoff` writes the views for the top level into `build/handoff/`, from
the ECO's routed database and merged GDS: `gse.gds`, `gse.v`, `gse.lef`,
`gse_ss.lib` and `gse_ff.lib`, `gse_ss.spef` and `gse_ff.spef`, the
constraints of each mode (`gse_func.sdc`, `gse_shift.sdc`) and the list of
changed instances (`changed_instances.txt`). The two SDC views are written by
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
| `eco/` | Kit update and the ECO stages on the frozen layout |
| `tools/` | Tool commands, synthesis script, ECO hooks, versions and log excerpts (`tools/README.rst`) |
| `scripts/` | Layout, scan, reset, gate-level, cell-count, banned-cell, RC and change-count checks |
| `signoff/` | Sign-off configurations of the frozen block and the ECO, the specification's limits, the pending list |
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
of `signoff/gse_eco.toml`, one after the other.
