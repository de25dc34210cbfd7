# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros.

![Routed layout of gse](doc/images/gse_layout.png)

## Targets and results

The figures are those of run W3, `make signoff` from a clean checkout of
commit 57130ba (RTL 24ee5f6), which built layout R4 and ran the project's own
checks and the whole sign-off in both modes at every corner. Run W2 on the
same layout, built earlier from the same files, gave the same figures. The
runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup slack +19.4 ps at SS, hold slack +7.1 ps at FF | W3 slack | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed together with `clk_core`, skew between the clock ports 21 ps | W3 slack, clocks | met |
| Scan shift | 100 MHz, 24 chains within 5% | setup slack +1,194 ps at SS; 24 chains of 712 to 713 flops (0.14%), shifted on the routed netlist | W3 slack, `make check-scan` | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port constrained at its budget | W3 constrained, sdc | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 51.97% at the floorplan, 58.7% routed | `make check-final`, W3 size | met |
| Die area | not specified | 57,664 um2 (337.4 by 170.9 um) | W3 size | reported |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north, south order as `doc/interface.rst` | `make check-final` | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | no signal wire above M7, 0 router violations | W3 routing | met |
| SLVT share | at most 28% of cells | 12.9% of 108,549 routed cells | `make check-cells` | met |
| Static IR drop | at most 2.5% per rail, SRAMs at 2.0 and 3.0 mW | 1.43% (10.0 mV), fed at the bumps of `doc/spec.rst` | W3 ir | met |
| Cells | ceiling 100,000 | 82,374 logic cells | W3 size | met |
| Cell estimate | about 65,000 before scan and buffering, corrected from 50,000 unit by unit in the specification, section 9 | 64,704 (heap 23,508) | `make check-cells` | reported |
| Throughput | 400 M candidates/s sustained | 368.6 M/s in the workload run | W3 goals | open |
| DRC and LVS | none | 0 markers judged, LVS clean | W3 drc, lvs | met |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches | W3 coverage | met |
| Mutants | sign-off's bar | 96.7% killed, 90% of control mutants | W3 mutants | met |
| Power | reported | 61.0 mW in the workload run, 37.4 mW of it in the SRAMs | W3 power | reported |

## State

Closed: the full-size RTL with all 14 macros, its testbench and reference
model, and the layout to a merged GDS with its hand-off views. Run W3 ended
in SIGNOFF OPEN: 27 checks passed, record wrote the reference figures of
`runs/signoff.csv`, and goals is open. The block is not signed off. The
project's own scan shift, four-state reset, gate-level random-start, cell
count and layout checks pass on the routed layout, and each was seen to fail
on its bad input.

Open, and listed in `signoff/pending`:

- The sustained rate is 368.6 M/s against 400. Within the rate window the
  workload graph yields about 12 new neighbors an expansion, and below 16 the
  list SRAM and the visited table set the rate (`runs/rate.rst`).
- Mutants 97 and 101, which the testbench leaves alive, are not proved equal
  to the RTL. Both proofs of `make check-mutants-equal` ended undecided, so the
  reasoning of the verification plan (section 8) stands in their place.
  Mutant 11 is killed by the unit bench of the staging and distance units.

The block is flat, with one level, so flat timing across a hierarchy does not
apply.

The kit-update ECO (`make eco`, run X1 in `runs/eco1.rst`) replaces the
1,923 banned cells of the frozen layout and repairs it under the raised wire
capacitance, into `build/eco/final`. Sign-off's slack, electrical and frozen
checks pass on it, with setup +24.8 ps at SS and hold +9.6 ps at FF, and
0.99% of the logic cells change beyond the banned cells' replacements. Its
whole sign-off has not been run.

The RTL is frozen at commit 24ee5f6, with a die area of 57,664 um2 as sign-off
measured it in runs W2 and W3. A later RTL change needs a reason from a report, a
review or a failing test.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, unit benches, scan and reset benches, simulation models |
| `model/` | Transaction-level reference model and recall report |
| `tests/` | Case generator and generated cases (`tests/cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, pins, scan, placement, clock tree and routing scripts |
| `eco/` | Kit-update ECO stages on the frozen layout |
| `tools/` | Tool commands, synthesis script, versions and log excerpts (`tools/README.rst`) |
| `scripts/` | Layout, scan, reset, gate-level and cell-count checks of the project |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interfaces, units, heap, floorplan, verification plan, design review |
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

`make signoff` builds the layout to GDS and the hand-off views (LEF, Liberty
at SS and FF, netlist, SPEF and SDC in `build/flow/final`), runs the
project's own checks on the routed layout and then the whole sign-off.
