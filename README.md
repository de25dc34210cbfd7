# Anahuac-GSE

Anahuac-GSE is a graph search engine for approximate k-nearest-neighbor queries
over 64-dimension INT8 vectors held in HBM3. It walks the upper layers of an
HNSW graph greedily and then runs a beam search on the bottom layer, with two
16-lane distance arrays, a 255-entry min-max heap, a four-bank visited table
and a tagged out-of-order fetch port. The block `gse` is flat on ASAP7 at
800 MHz, with 14 SRAM macros. The frozen block is taken through the kit
update by ECO, and the ECO's layout is the one handed off, with 1,152 spare
cells and a metal-only fix flow.

Release 1.5 (commit 9b91fe7) is the current hand-off. It mends the rate
window's count: the window closes in the cycle that issues a search's last
non-void extraction, so `WINDOW_CAND` no longer counts an offer taken before
the heap answers it (specification, section 8; bench `make -C tb window`).
The block was laid out again from that RTL as layout R12 (run W14, `make
signoff` in a fresh clone of 9c0174e) and taken through the kit update by
ECO. The whole sign-offs of R12 (W14), its hand-off ECO (W15S) and patch B
of the metal fix on it (W16M) end in SIGNOFF OPEN on the rate goal alone, so
the block is not signed off; the cell count and the south pin order are open
too (`runs/r12_window_count.rst`). Release 1.5 also taps the input net of a far
weak buffer or inverter in the metal fix's map stage, and writes the
hand-off constraints of each corner from that corner's session.

![Placed layout of the kit-update ECO of R12, cells colored by unit, SRAMs named, spare clusters framed](doc/images/gse_eco_placed.png)

The picture above, the routed picture `doc/images/gse_eco_layout.png` and
the congestion map of the first global route `doc/images/gse_congestion.png`
are drawn from run W14's layouts (R12 and its ECO) by the commands of `make
image-placed`, `make image-eco` and `make image-congestion`. The registers by
unit and clock gating are drawn in `doc/images/gse_gated_release15.png` (run
W15S's activity, drawn by `make power-image` in run PW6).

## Targets and results

The figures of release 1.5 come from run W14, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of commit 9c0174e with an empty
build folder, which built the frozen layout R12 and its ECO, ran the own
checks on both and the whole sign-off of `gse`, and from run W15S, the whole
sign-off of `gse_eco` with `--record` in the same build folder (commit
edb6047, whose changes after 9c0174e touch no design, constraint, layout or
ECO file). The metal fix's figures come from runs M12 and W16M on commit
15d3cf9 in the same build folder, and the test top's from run H5 on 9b91fe7.
The figures of release 1.4 come from run W13S on commit 0b84a9f
(`runs/r11_release14.rst`). Every run is listed in `runs/runs.rst`.

| Target | Specification | 1.4 hand-off, W13S (0b84a9f) | 1.5 frozen R12, W14 (9c0174e) | 1.5 hand-off, W15S | State |
|---|---|---|---|---|---|
| Standard-cell power (`power_mw` less `macro_power_mw`) | at most 21.4 mW in the workload run | 14.88 mW | 15.13 mW | 15.33 mW | met |
| Clock `clk_core` | 800 MHz at SS, 0.63 V, 100 C | setup +33.3 ps at SS, hold +13.3 ps at FF | +39.6 ps, +13.0 ps | +34.6 ps, +13.3 ps | met |
| Clock `clk_cfg` | 400 MHz, synchronous to `clk_core` | timed with `clk_core` | timed with `clk_core` | timed with `clk_core` | met |
| Clock pins | slew at most 60 ps at TT | 21.6 ps, 0 pins over | 19.9 ps, 0 pins over | 20.9 ps, 0 pins over | met |
| Scan shift | 100 MHz, 24 chains within 5% | +1,187.8 ps; 24 chains of 734 and 735 flops | +1,180.9 ps; 24 chains of 742 and 743 flops, ordered by clock leaf, shifted on the routed netlist | +1,179.0 ps; the same chains, shifted on the ECO netlist | met |
| Port budgets | 500 ps router, 625 ps host queue, 1.25 ns AXI4-Lite | every port at its budget; models within 4.9 ps at a test top (H3) | every port at its budget | every port at its budget; at a test top the models agree with sign-off within 2.6 ps in every port group but one, the `scan_` inputs' setup, 4.6 ps below sign-off and 5.1 ps below the block session (H5) | met; the model check misses one row |
| Outline | 2:1 rectangle at 52% starting utilization | core 329.9 by 164.7 um, 52.00% | the same outline; 52.26% with the window snapshot's cells | outline, pins, SRAMs and grid of R12 kept | met |
| Die area | at most 57,664 um2 | 56,487 um2 | 56,487 um2 (334.206 by 169.020 um) | 56,487 um2 | met |
| Cells | about 50,000 standard cells before scan and buffering | 58,296 of 72,092 synthesized cells (run Z1) | 59,052 of 72,967 synthesized cells | the same netlist | missed: 1.18 times, chiefly the heap (specification, section 9) |
| Pins | wide ports south in the neighboring router's pin order, AXI4-Lite north | 645 south, 165 north, on M5 and M7 | unchanged | unchanged | open: the south pins follow the project's own table, since the router's interface definition is not available |
| Layers | signals on M1 to M7, supply on M8 and M9 | 0 um on M1, 0 router violations | 0 um on M1, 0 router violations | 0 um on M1, 0 router violations | met |
| SLVT share | at most 28% of cells | 15.4% of 87,288 cells | 18.9% of 87,578 cells | 16.8% of 87,830 cells | met |
| Static IR drop | at most 2.5% per rail | 1.34% (9.4 mV) | 1.54% (10.8 mV) | 1.55% (10.9 mV) | met |
| Throughput | 400 M candidates/s sustained | window figure 383.2 M/s; sustained 228.5 M/s over the layer-0 time; response port bound 353.5 M/s at the workload's 15.19 new neighbors an expansion | window figure 383.1 M/s; sustained 228.5 M/s; port bound 353.5 M/s | same RTL and bench | missed |
| Banned cells | none after the kit update | 0 | 2,129, replaced by the ECO | 0 | met |
| Changed cells | under 5% beyond the replacements | 0.61% (526 of R11's frozen logic cells) | n/a | 0.63% (546 of R12's frozen logic cells), spares unchanged | met |
| Spare cells | about 1% of the cells, clustered, within reach | all 1,200 spare and tie cells as in R11 | 1,152 in 48 clusters (1.32% of 87,578 cells), every cell within 43.6 um | all 1,200 spare and tie cells as in R12 | met |
| DRC and LVS | none | 0 markers in draws 1 to 5 (280 of 578 windows), LVS clean | 0 markers in draws 1 and 2 (189 of 578 windows), LVS clean | 0 markers in draws 1 to 4 (267 of 578 windows), LVS clean | met in the windows judged |
| Coverage | 90% of lines and branches | 99.8% of lines, 98.7% of branches; mutants 96.7% | 99.8%, 98.7%; mutants 96.7% | same RTL | met |
| Metal-only fix | a late fix in the metal masks alone | patch A: 2 spares, 7 nets; patch B: 24 spares with 1 flop, 55 nets; no other net rerouted, M1 mask unchanged, all four proofs EQUIVALENT (M9); patch B's whole sign-off OPEN on the rate goal alone (W13M) | n/a | patch A: 2 spares, 7 nets; patch B: 28 spares with 1 flop and 9 INVx1, 61 nets; no other net rerouted, M1 mask unchanged, all four proofs EQUIVALENT (M12); patch B's whole sign-off OPEN on the rate goal alone (W16M) | met |

The throughput target is missed on every figure. The window figure leaves
out each search's fill and drain and the cycles in which the arrays idle
while a response beat moves (specification, section 8); over the layer-0
time the block sustains 228.5 M candidates/s. 400 M/s sustained exceeds
what the 256-bit response port carries at any number of new neighbors an
expansion: the port carries fewer than 0.5 candidates a cycle at every N
(specification, section 7), and 353.5 M/s at the workload's N.


## Layout account

`make account` counts what the layout adds to the 72,092 synthesized cells
(11,342.98 um2), by class (`runs/r11_release14.rst`, section 2). Cells are new
instances, and a scan swap, a size change or a Vt swap keeps its instance.

| Class | 1.3, R10 cells | 1.3, R10 um2 | 1.4, R11 cells | 1.4, R11 um2 |
|---|---|---|---|---|
| Scan swap (flops swapped, area over the flops they replace) | 17,623 | +1,284.72 | 17,623 | +1,284.72 |
| Hold cells, SRAM inputs | 5,969 | +497.72 | 1,144 | +71.34 |
| Hold cells, scan inputs | 8,687 | +656.32 | 1,325 | +78.60 |
| Hold cells, register D pins | 4,613 | +386.94 | 2,593 | +185.83 |
| Hold cells, scan enables, ports, gate enables | 70 | +6.73 | 1 | +0.06 |
| Design-rule repair buffers (slew, fanout) | 305 | +27.79 | 2,889 | +294.75 |
| Setup repair buffers | 7,855 | +539.49 | 1,790 | +119.57 |
| Setup repair, rebuilt logic | 1,346 | +137.78 | 2,144 | +182.75 |
| Setup repair, size changes | (3,130 cells) | +48.48 | (14,085 cells) | -49.06 |
| Setup repair, Vt swaps | (16,002 cells) | 0 | (14,228 cells) | 0 |
| Clock tree, above and below the synthesis gates | 3,070 | +509.60 | 3,084 | +515.52 |
| Spares, ties, port buffers | 2,140 | +201.67 | 2,140 | +192.14 |
| Synthesized cells removed | -2,637 | -203.67 | -2,184 | -203.68 |
| Total | +31,418 | +4,093.55 | +14,926 | +2,672.51 |
| Beyond the scan swap | +31,418 | +2,808.83 | +14,926 (47.5%) | +1,387.79 (49.4%) |

The kit-update ECO adds 270 cells and 18.25 um2 to R11 (283 and 33.05 um2 to
R10), with 1,664 banned cells replaced in place and 47 split in two.

Release 1.5's layout R12 (run W14) adds 14,611 cells and 2,672.94 um2 to its
72,967 synthesized cells (11,483.75 um2), 1,373.64 um2 beyond the scan swap,
with 4,485 hold cells (+301.32 um2), 2,942 design-rule repair buffers
(+301.47 um2) and 3,103 clock tree buffers (+530.92 um2)
(`runs/r12_window_count.rst`, section 3).


## State

Release 1.5's frozen layout R12 (run W14), its hand-off ECO (run W15S) and
patch B of the metal fix on it (run W16M) end in SIGNOFF OPEN, with every
check passed and only the rate goal open, which the pending list carries. The
block is not signed off, since only SIGNOFF PASS is.

```
SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
```

Each whole sign-off of R12 took 1 h 54 min to 2 h 43 min here (runs W14,
W15S and W16M, the last two beside each other), most of it in the timing
checks' exception audit. The first whole sign-off of patch B on
R12 (run W15M) failed its electrical check on 392 ps of slew, where the map
had tapped a net of a sub-x1 repair inverter 35.9 um away; the map now taps
that cell's input net through a spare INVx1 (commit 15d3cf9), and the fix's
own timing run includes the electrical check.

The sustained rate is missed. The workload run gives 383.1 M candidates/s
in the rate window of the specification, section 8 (383.2 in release 1.4),
228.5 M/s sustained over the layer-0 time, and a response port bound of
353.5 M/s at the workload's N; 400 M/s sustained exceeds what the 256-bit
response port carries at any N. The requirements' about 50,000 cells before
scan and buffering is missed (59,052, 1.18 times), and the south pin order
is open until the router's interface definition is cited. The pending list
carries all three (`signoff/pending`, keys `goals:bench_mcand_per_s`,
`own:cells:count`, `own:pins:south_order`).

The release-bar runs (`signoff run --release`, alone, one configuration at a
time) have not been run on releases 1.4 and 1.5; those of release 1.3 (V9 to
V11) ended in SIGNOFF FAIL on the open rate goal alone.

The power of the hand-off layout in the workload run is given below by kind
for releases 1.3 (run PW4), 1.4 (PW5) and 1.5 (PW6), in mW at TT
(`runs/pw6_power_breakdown.rst` and `runs/pw5_power_breakdown.rst`,
generated).

| Kind (mW) | 1.3, PW4 | 1.4, PW5 | 1.5, PW6 |
|---|---|---|---|
| Clock tree above the gates | 3.52 | 3.76 | 3.98 |
| Clock tree below the gates | 2.04 | 2.17 | 2.21 |
| Clock gates | 0.73 | 0.73 | 0.68 |
| Register clock pins | 2.80 | 2.80 | 3.04 |
| Register data | 1.21 | 1.22 | 1.21 |
| Combinational logic | 4.75 | 3.92 | 3.91 |
| Leakage | 0.29 | 0.28 | 0.30 |
| Standard cells | 15.34 | 14.88 | 15.33 |

In release 1.5 the register clock pins take 0.24 mW more and the tree above
the gates 0.22 mW more than in 1.4. Of the clock pins' rise, 0.23 mW is the
heap's: its synthesis left 616 bits of `u_heap.flop_q` and
`u_heap.stage_word_q` without a gate of their own, since it found their
enables late, so they are clocked whenever the heap's coarser gated clocks
run. The controller gains 200 registers for the window snapshots. In release
1.4 the combinational logic took 0.82 mW less than in 1.3, since the layout
added about 16,000 fewer hold and repair cells.

Closed in release 1.5:

* The rate window's count (commit 61b8501): `WINDOW_CAND` and `WINDOW_CYCLES`
  close in the cycle that issues the last non-void extraction; the window
  bench's six runs fail on the old RTL and pass on the new (run B1), and the
  locked bench passes. R12 was laid out from this RTL (run W14).
* The metal fix's synthesis keeps the frozen clock gating (commits 52c3728,
  abde13e), and its map stage taps the input net of a sub-x1 buffer or
  inverter more than 10 um away (commit 15d3cf9); the fix's own timing run
  adds sign-off's electrical check.
* The hand-off constraints of each corner come from that corner's session
  (commit 9b91fe7): the test top's hold rows agree with sign-off within
  1.2 ps (run H5), where the slow session's constraints read 5.7 to 6.0 ps
  above it (H4).
* CI: `.ci/run` on a fresh clone of 2f1001e with an empty HOME passed in
  23 min 55 s beside drc runs (run C19); the later commits change
  documents only.

Closed in release 1.4:

* P1, the account. `make account` counts what the layout adds by class,
  reconciles it with the layout and fails on a cell of no class
  (`tests/cases/layout_account_bad`); its tables for R10, R11 and both ECOs are
  in `runs/r11_release14.rst`, section 2.
* P2, the SRAM inputs. Each SRAM clock is planned to lead its leaf's
  registers (heap -15 ps, others 50 ps at SS) through as many buffers as the
  registers pass; hold cells at SRAM inputs fell from 5,969 to 1,144, and the
  gate-level reset tests pass.
* P3, the hold cells. RVT hold cells at a 15 ps margin set from the
  flow-to-sign-off correlation, scan chains ordered by clock leaf, the scan
  enable and port budgets timed from the mean clock arrival on the repairs'
  own wires: hold cells fell from 19,339 to 5,063, with +12.5 ps of hold at FF
  in W13 and +13.3 ps in W13S.
* P4, the other repairs. The placer leaves buffering to the repairs after it,
  the xp cells are free but for the families that the kit update bans, and
  the SLVT share is analysed by class and unit (17.2% frozen, 15.4% hand-off).
* P5, the models. The hand-off models carry the block's derates and
  uncertainty in every arc, and agree with sign-off within 4.9 ps by port
  group at a test top that applies none (H3); a model without them fails.
* Release runs: in a fresh clone of 0b84a9f with an empty build folder, `make
  signoff THREADS=8 SIGNOFF_FLAGS=--record` ran as one command to exit 0 in
  2 h 27 min (runs W13 and W13S), and `make meco-patches THREADS=8` as one
  command to exit 0 in 45 min (run M9), started once the clone's own checks
  and ECO were done, beside the frozen block's sign-off. `signoff lock` passes.
* CI: `.ci/run` on a fresh clone of 0b84a9f with an empty HOME passed in
  14 min 31 s (run C16).

Open:

* The sustained rate is missed: window figure 383.1 M/s (383.2 in 1.4),
  228.5 M/s over the layer-0 time, port bound 353.5 M/s, against 400.
* The cell count before scan and buffering, 59,052 against about 50,000.
* The south pin order, which awaits the router's interface definition.
* The test top's model check fails on one row of release 1.5's models: the
  SS setup of the `scan_` inputs reads 5.1 ps below the block session, on the
  pessimistic side, against the check's 5 ps (run H5). The worst port,
  `scan_in[4]`, has its port buffer 94 um from its pin, and its 18.1 fF net
  enters the model as a lumped pin capacitance.
* `signoff run --release` on the configurations of releases 1.4 and 1.5.
* Of the 578 drc windows, 389 of release 1.5's frozen layout and 311 of its
  hand-off layout are judged by no draw (draws 1 and 2, and 1 to 4, runs W14,
  W15S, D25 to D28); 298 of release 1.4's hand-off windows and 391 of its frozen layout's
  were judged by no draw (runs W13, W13S, D20 to D24).
* The 616 heap bits without a synthesis gate of their own (0.23 mW of clock
  pin power, run PW6).
* No SLVT was recovered in release 1.4 (trials T8 to T10); release 1.5's
  layouts use 18.9% (frozen) and 16.8% (hand-off).
* The final global route of R11 and of R12 left 3 tracks of overflow on 3
  gcell edges, which detailed routing cleared (0 violations).

## Releases

Release 1.5 is commit 9b91fe7, with the frozen layout R12 and its ECO (runs
W14, W15S, M12, W16M, PW6, H5, D25 to D28); the commits after it hold records and
documents only. It changes the RTL of release 1.4 in the controller's rate
window count (commit 61b8501, with its bench `tb/window_tb.sv` and the
model's window count), the metal fix's synthesis and map stage
(`tools/synth_meco.tcl`, `scripts/gate_exceptions.py`, `eco/metal_map.py`,
`mk/meco.mk`) and the hand-off constraints of each corner (`flow/handoff.tcl`,
`mk/handoff.mk`, `scripts/top_constraints.tcl`); its design, constraints and
layout scripts are those of 9c0174e, on which run W14 built R12 and its ECO.
`git checkout 9b91fe7` and `make signoff` build it; `make meco-patches` then
runs the qualification patches and the bad patch, `signoff run
signoff/gse_meco.toml -D patch=B` signs patch B off, and `make top-model
top-model-bad` times the hand-off models at a test top. No ECO or metal-fix
script or patch was made for the RTL change, since the block was laid out
again.

Release 1.4 is commit 0b84a9f, with the frozen layout R11 and its ECO (runs
W13, W13S, M9, W13M, D20 to D24, PW5, H3); the commits after it hold
records and documents only. It keeps the RTL, synthesis,
constraints and outline of release 1.3 and changes the layout's repairs, the
clock stage's SRAM clocks and scan order, the don't-use list
(`flow/settings.tcl`, `flow/cts.tcl`, `flow/scan_order.tcl`, `flow/place.tcl`,
`flow/route.tcl`), the view steps (`scripts/model_derates.*`) and adds the
layout account (`make account`). `git checkout 0b84a9f` and `make signoff`
build it; `make meco-patches` then runs the qualification patches and the bad
patch, `signoff run signoff/gse_meco.toml -D patch=B` signs patch B off, and
`make top-model top-model-bad` times the hand-off models at a test top.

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
its own outline: clone the repository, `git checkout 5fbe8e2` (or
`a42ab89`, `959898a`, `148f806`, `88e065b`) with an empty build folder, then
`make signoff`, and for 1.1 to 1.3 `make meco-patches`. Releases 1.0 to 1.2.1
use the freeze outline (57,664 um2), releases 1.3 to 1.5 the derivative one
(56,487 um2).
Their figures are kept in `runs/runs.rst` and in the run records.

## Hand-off

`make handoff` writes the views for the top level into `build/handoff/`, from
the ECO's routed database and merged GDS: `gse.gds`, `gse.v`, `gse.lef`,
`gse_ss.lib` and `gse_ff.lib`, `gse_ss.spef` and `gse_ff.spef`, the
constraints of each mode at each corner (`gse_func.sdc` and `gse_shift.sdc`
for SS, `gse_func_ff.sdc` and `gse_shift_ff.sdc` for FF) and the list of
changed instances (`changed_instances.txt`). The wires are extracted once in
OpenROAD from the ECO's DEF, as sign-off extracts them, so the views' worst
slacks agree with sign-off's (runs R6V, W8 and W10S), and each corner's
session writes its SDC views with every port budget as a number against that
corner's register at the mean clock arrival, as sign-off picks it. None of them is committed. The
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

It runs the model self-test, the unit benches, the testbench's runs on a
crowded visited table (`make -C tb arrival`), the rate window bench against
the model's window count (`make -C tb window`), `signoff run` with `lock`,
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
