# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block is taken through the kit
update by ECO, and the ECO's layout is the one handed off, with 1,152 spare
cells and a metal-only fix flow.

Release 1.2 lowers the standard-cell power. Synthesis puts clock gates in
front of the registers that share a load enable, so the RTL, the testbench
and the cycle behaviour are those of release 1.1, in a new frozen layout R8
with the outline, pins, SRAM places and power grid of R7. It also answers the
review points of release 1.1 (`doc/design_review.rst`, section 1.5).

![Placed hand-off layout of gse, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The routed picture of release 1.1 is `doc/images/gse_eco_layout.png`, and
the registers by unit and clock gating are drawn in
`doc/images/gse_gated_release11.png` and `doc/images/gse_gated_release12.png`.

## Targets and results

The figures of release 1.2 come from run W10 (`runs/r8_clock_gates.rst`):
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit
56efef1 with an empty build folder, which built the frozen layout R8 and its
kit-update ECO, ran the own checks on both and the whole sign-off of both
configurations (runs W10 and W10S). Those of release 1.1 come from runs W8
and W8S (`runs/w8_r7.rst`). The runs are listed in `runs/runs.rst`.

| Target | Specification | Frozen block R8, W10 | ECO of R8 (hand-off), W10S | Hand-off of 1.1, W8S | State |
|---|---|---|---|---|---|
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 21.4 mW in the workload run, 15% below 1.1 | 17.27 mW | 17.54 mW | 25.22 mW | met |
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +40.2 ps at SS, hold +12.7 ps at FF | setup +38.3 ps, hold +13.6 ps | +19.6 ps, +14.3 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Clock pins | slew at most 60 ps at TT | 74.0 ps at 4 of 17,627 pins | 63.9 ps at 1 pin | 41.9 ps | open |
| Scan shift | 100 MHz, 24 chains within 5% | setup +1,171.8 ps; 24 chains of 734 and 735 flops, shifted on the routed netlist | +1,168.1 ps; the same chains, shifted on the ECO netlist | +1,196.3 ps | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget | every port at its budget | every port at its budget | met |
| Outline | 2:1 rectangle at 52% starting utilization | core 333.1 by 166.6 um, 50.92% at the floorplan (R7's frozen outline) | outline, pins, SRAMs and grid of R7 kept | 52.36% (R7) | open, listed |
| Die area | at most 57,664 um2 (freeze outline) | 57,664 um2 | 57,664 um2 | 57,664 um2 | met |
| Pins | wide ports south in the router's order, AXI4-Lite north | 645 south, 165 north | unchanged | unchanged | met |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 router violations | 0 router violations | 0 router violations | met |
| SLVT share | at most 28% of cells | 14.7% of 107,211 cells | 13.1% of 107,629 cells | 14.4% of 115,556 cells | met |
| Static IR drop | at most 2.5% per rail | 1.68% (11.7 mV) | 1.71% (12.0 mV) | 1.35% (9.5 mV) | met |
| Throughput | 400 M candidates/s sustained | 383.2 M/s, 41,081 cycles in the workload run | same RTL and bench | 383.2 M/s, 41,081 cycles | open |
| Banned cells | none after the kit update | 1,878 replaced by the ECO | 0 | 0 | met |
| Changed cells | under 5% beyond the replacements | n/a | 1.44% (1,529 of R8's 106,011 logic cells), spares unchanged | 0.77% | met |
| Spare cells | about 1% of the cells, clustered, within reach | 1,152 in 48 clusters (1.09%), every cell within 43.8 um | all 1,200 spare and tie cells as in R8 | 1,152, 43.9 um | met |
| DRC and LVS | none | 1 marker judged (V0.M1.AUX.3), LVS clean | 1 marker judged (V0.M1.AUX.3 at 246.32, 98.42), LVS clean; draw 2 found 1 more (run D8) | 0 markers, LVS clean | open |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches; mutants 96.7% | same RTL | same | met |
| Metal-only fix | a late fix in the metal masks alone | n/a | patch A: 2 spares, 7 nets, proved, timed; patch B: 24 spares with 1 flop, 55 nets, proved against synthesis and RTL; no other net rerouted (run M6) | patch A 7 spares, patch B 27 | met, patch B's whole sign-off not run |

## State

The hand-off configuration of release 1.2 (run W10S) ends in
SIGNOFF FAIL gse_eco on one DRC marker of the router's M1 jog and on one
clock pin at 63.9 ps against 60 ps at TT, besides the open rate goal. The frozen block's sign-off (run W10) fails on the same marker
and on the slew of four clock pins, and the metal fix's whole sign-off
(`signoff/gse_meco.toml`) was not run on release 1.2. The block is not
signed off, and release 1.2 is handed off with these items open.

```
SIGNOFF FAIL gse_eco (not signed off): 26 passed; failed: drc, clocks; open: goals; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF FAIL gse (not signed off): 25 passed; failed: drc, clocks; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The power of the hand-off layout in the workload run of sign-off is given
below by the report's groups, for releases 1.1 (run W8S) and 1.2 (run W10S).
The unit breakdown is in `runs/r8_clock_gates.rst`, section 4.

| Figure (mW) | 1.1, ECO of R7, W8S | 1.2, ECO of R8, W10S | Change |
|---|---|---|---|
| Total | 62.68 | 54.95 | -7.73 (-12%) |
| SRAMs | 37.46 | 37.41 | -0.06 (-0%) |
| Standard cells | 25.22 | 17.54 | -7.67 (-30%) |
| Clock group (tree and gates) | 8.95 | 8.52 | -0.43 (-5%) |
| Sequential (registers) | 11.04 | 4.03 | -7.00 (-63%) |
| Combinational | 5.23 | 4.99 | -0.24 (-5%) |
| Leakage, in the groups above | 0.34 | 0.50 | +0.17 (+49%) |

Closed in release 1.2:

* The power target. Synthesis puts 1,805 clock gates in front of 10,156
  register bits that share a load enable, the scan insertion joins their test
  enables to `scan_en`, and `make check-clock-gates` holds all 1,936 gates to
  it. The placed netlist is proved equal to the RTL, the locked bench passes
  with 41,081 cycles and 383.2 M/s as in 1.1, and the RTL is unchanged
  (specification, section 13).
* Review point S1: `make signoff` ran as one command in a fresh clone of
  56efef1 with an empty build folder (run W10, exit 2 after 1 h 57 min, on
  the frozen block's sign-off), and `make signoff-eco` then ran the ECO's sign-off
  in the same checkout (run W10S).
* Review point S2: the drc check ran with draws 2 and 3 on the hand-off
  layout (runs D6 to D9), and the markers of the first builds were routed
  again at their cause (one stays, see Open);
  every survivor of the mutants check's draw 2 was killed by a unit bench or
  proved (runs U1 to U4, `runs/s2_mutants_seed2.rst`).
* Review point S3: patch B's netlist is proved equal to the patched RTL
  (EQUIVALENT, exit 0) on the hand-off layouts of 1.1 (run M5) and 1.2 (run
  M6).
* Review point S4: the metal fix reroutes no untouched net (patch A 0 and
  patch B 0 beside 7 and 55 touched nets on R8), and `make meco-masks` lists
  the masks that differ from the hand-off GDS (runs M5 and M6,
  `runs/m5_metal_masks.rst`).

Open:

* The sustained rate, 383.2 M/s against 400 after three attempts
  (`runs/rate.rst`, `runs/rate_attempt2.rst`, `runs/rate_attempt3.rst`), kept
  as it was.
* The frozen layout R8 and its ECO hold one V0.M1.AUX.3 marker at (246.32,
  98.42), on a jog that the route stage's second pass drew again, and R8 has
  four clock pins at 74.0 ps against 60 ps at TT (runs W10 and W10S). Draw 2 found one
  more V0.M1.AUX.3 marker at (70.06, 87.89), on the frozen and hand-off
  layouts (run D8). The router draws the same 36 nm M1 jog about once in a
  hundred windows, so a search for it over the whole die is needed, and is
  not built.
* The starting utilization of R8 is 50.92% in the frozen outline, against
  the 52% of the requirements, because the clock gates replace hold
  multiplexers. It is listed as open (`own:layout:starting_utilization`).
* `make meco-patches` was not run as one command in the release clone. Its
  targets ran in the development checkout, on a hand-off layout with the same
  DEF content as W10's (SHA-256 compared), after the metal difference gained
  the clock gates' enables (run M6). Patch B's whole sign-off in
  `signoff/gse_meco.toml` was not run on 1.2; its slack check passed.
* `signoff run --release` was not run on any configuration of 1.2.

## Releases

Release 1.2 is commit 959898a. Its design, constraints and layout
scripts are those of commit 56efef1, which run W10 built, and the commits
after 56efef1 change the metal fix's difference (959898a, clock gates taken
as enables), records and documents. It adds clock gates from synthesis
(`tools/synth.tcl`), their test enables and check (`flow/scan_insert.tcl`,
`scripts/clock_gate_check.py`), the power breakdown (`make
power-breakdown`), the sign-off goal `cell_power_mw`, the spare reach and
port buffers of the route stage (`flow/lib.tcl`), a metal fix that holds the
untouched wires with its mask report, and the proofs of the mutants of draw 2.
`git checkout 959898a` and `make signoff` build it; `make
meco-patches` then runs the qualification patches and the bad patch.

Release 1.1 is commit 148f806, with the frozen layout R7 and its ECO (runs
W8, W8S, M4, M4S, V4 to V6, `runs/w8_r7.rst`). Release 1.0 is commit
88e065b, whose design, constraints and layout scripts are those of commit
7dde52c (run W6, `runs/w6_make_signoff.rst`). Each stays buildable from its
own commit: `git checkout 148f806` (or `88e065b`) in a fresh clone, then
`make signoff`, and for 1.1 `make meco-patches`. Their figures are kept in
`runs/runs.rst` and in the run records.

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
