# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block was taken through the kit
update by ECO, and the ECO's layout is the one handed off.

Release 1.1 adds 1,152 spare cells to the frozen layout and a metal-only fix
flow that maps a late RTL change onto them.

![Placed hand-off layout of gse, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The routed picture is `doc/images/gse_eco_layout.png`.

## Targets and results

The figures of release 1.1 come from run W7 (`runs/w7_make_signoff.rst`):
`make signoff` from a clean clone of commit ce431c9, continued at bcf7629
and 2f3baa3 in the same checkout (RTL 442c67f throughout), which built the
frozen layout R6 with its spares and the kit-update ECO of R6, ran the own
checks on both, wrote the hand-off views and ran the whole sign-off of both
configurations with `--record`. The metal-fix figures come from runs M1 and
M2 (`runs/m1_metal_fix.rst`). The runs are listed in `runs/runs.rst`.

@@TABLE@@

## State

@@STATE@@

## Releases

Release 1.1 is commit @@COMMIT@@. It adds the spare cells (`flow/spares.tcl`,
`doc/floorplan.rst` section 9), the metal-only fix flow (`eco/metal_*`,
`mk/meco.mk`, `signoff/gse_meco.toml`, `doc/integration.rst` section 11)
with its qualification patches in `eco/patches/`, an independent reference
for the ECO's equivalence check (the RTL synthesized with the kit update's
views), hand-off views extracted as sign-off extracts, and a placement
picture. `make meco-patches` runs the qualification patches and the bad
patch.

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
slacks agree with sign-off's (run R6V), and the two SDC views are written by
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
