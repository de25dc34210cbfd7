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

The figures come from run W4, `make signoff` from a clean checkout of commit
e349a77 (RTL 442c67f), which built the frozen layout R5, ran the project's own
checks and the whole sign-off of the frozen block, and from run X3, the
kit-update ECO of R5 and its whole sign-off, made in the same checkout at
commit 408e723 (`runs/w4_make_signoff.rst`). The runs are listed in
`runs/runs.rst`.

| Target | Specification | Frozen block, W4 | ECO, X3 | State |
|---|---|---|---|---|
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup @@W4_SETUP@@ ps at SS, hold @@W4_HOLD@@ ps at FF | setup @@X3_SETUP@@ ps, hold @@X3_HOLD@@ ps | @@CLK_STATE@@ |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Scan shift | 100 MHz, 24 chains within 5% | `scan_en` timed as an input; 24 chains of 734 and 735 flops, shifted on the routed netlist | the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 52.36% at the floorplan | outline, pins, SRAMs and grid of R5 kept | met |
| Die area | at most 57,664 um2 (freeze outline) | 57,664 um2 | 57,664 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 router violations | 0 router violations | met |
| SLVT share | at most 28% of cells | 14.2% of 110,508 cells | 12.0% of 111,781 cells | met |
| Static IR drop | at most 2.5% per rail | @@W4_IR@@ | @@X3_IR@@ | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s in the workload run | same RTL | open |
| Banned cells | none after the kit update | 1,923 of 7 masters (R4 count in the specification) | 0 | met |
| Changed cells | under 5% beyond the replacements | n/a | 2.67% (2,949 of the frozen logic cells) | met |
| DRC and LVS | none | @@W4_DRC@@ | @@X3_DRC@@ | met |
| Coverage | 90% of lines and branches | @@W4_COV@@ | same RTL | met |
| Power | reported | @@W4_POWER@@ | @@X3_POWER@@ | reported |

## State

@@STATE@@

## Hand-off

`make handoff` writes the views for the top level into `build/handoff/`, from
the ECO's routed database and merged GDS: `gse.gds`, `gse.v`, `gse.lef`,
`gse_ss.lib` and `gse_ff.lib`, `gse_ss.spef` and `gse_ff.spef`, the
constraints of each mode (`gse_func.sdc`, `gse_shift.sdc`) and the list of
changed instances (`changed_instances.txt`). None of them is committed. The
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

It runs the model self-test and the unit benches, `signoff run` with `lock`,
`design`, `bench`, `mutants` and `coverage`, the flow through global placement
with its equivalence proof and layout checks, `signoff run --early` on the
placed DEF, and the bad inputs of the project's own checks.

`make signoff` builds the frozen layout to GDS, runs the project's own checks
on it, applies the kit update and the ECO, builds the hand-off views, runs the
own checks on the ECO, and then the whole sign-off of `signoff/gse.toml` and
of `signoff/gse_eco.toml`, one after the other.
