.. ============================================================================
.. w4_make_signoff.rst : frozen block R5 and its ECO, built and judged
.. ============================================================================

===========================================================
Run Record: W4, X2 and X3, Frozen Block R5 and its ECO
===========================================================

1. Runs
=======

The RTL change of the second rate attempt (list beat hold queue of two beats,
RTL 442c67f) gave a new frozen layout, R5, in the outline held at the freeze.
It was judged four times, as listed below.

==== ============================================================ ==========================================
Run  What                                                         Result
==== ============================================================ ==========================================
I1   whole sign-off of R5 (RTL 442c67f) with the old shift SDC    record fails, goals open; +22.6 / +8.0 ps
X2   ECO of R5 and whole sign-off of the ECO at 7d3cfa1           six checks fail, goals open
W4   ``make signoff`` from a clean checkout of e349a77            own checks pass; sign-off runs out of memory
X3   ECO rebuilt at 408e723 in the W4 checkout, its sign-off      SIGNOFF OPEN, goals; +10.8 / +9.0 ps
W5   frozen block's sign-off again in the W4 checkout             SIGNOFF OPEN, goals; +22.6 / +8.0 ps
==== ============================================================ ==========================================

W4 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``. X3
ran ``make signoff-eco`` and W5 ``make signoff-frozen``, both with
``SIGNOFF_FLAGS=--record``. The slacks are setup at SS and hold at FF.

2. X2 Findings and Fixes
========================

Run X2 took the ECO of R5 through its whole sign-off for the first time. Its
failing lines were these.

::

    fail mapped: 7 cell types with no Liberty and no [[macro]] entry: AOI211x1_ASAP7_75t_L, ...
    error run: these cells are in no Liberty file and no [[macro]]: AOI211x1_ASAP7_75t_L, ...
    error synth/build: the synth netlist's _087247_ is a INVx1_ASAP7_75t_SL, which is in no library
    fail unlisted/shift: 2 crossings with no [[crossing]] entry: cfg_rst_n ..., core_rst_n ...
    fail slew/func/TT: 60.307 ps (at most 60), u_heap.stage_word_q[1416]$_DFFE_PP_/CLK; 2 of 17627 pins over
    error run: runs/signoff.csv has no row for gse_eco: run once with --record, and commit it

The size, equivalence and gate-level checks read the synthesized netlist,
which holds the banned cells that the updated views no longer have. The ECO's
configuration now takes the ECO's own routed netlist for them. The shift mode
now leaves ``scan_en`` free (run G1), so the reset synchronizers' data inputs
are searched in shift too, and the reset crossing is listed for both modes.
The raised capacitance took the clock pins of one leaf net of the heap's
gated clock to 60.3 ps at TT. Its wires, not its driver, set the slew, which
read 111.6 ps at SS on the extracted wires and 135 ps on the global routes,
against 80 ps and 93 ps on the next leaf. The repair stage now gives a leaf
above 100 ps at SS on the global routes the next stronger buffer of the same
Vt (BUFx12f to BUFx16f), which brought it to 107.9 ps at SS. The record check
needs a first ``--record`` run of the configuration.

3. Own Checks
=============

The project's own checks of W4 passed on the frozen layout and on the ECO,
and every bad input failed as expected. The ECO's lines below are those of
X3, rebuilt after the fixes of section 2.

::

    LAYOUT CHECK PASS                 R5, routed DEF
    SCAN SHIFT PASS                   R5, 24 chains of 734 and 735 flops
    RESET CHECK PASS
    SLVT 15,682 of 110,508 standard cells (14.2%) in build/flow/final/gse.v
    GATE RANDOM PASS                  R5, seeds 1 to 3
    ECO CHANGES PASS                  other changes 2949, 2.67% of the frozen logic cells
    LAYOUT CHECK PASS                 ECO DEF against R5: die, pins, SRAM places
    no banned master                  ECO DEF, 252,025 instances of 268 masters
    capacitance x1.1 on M1 to M7 and nothing else changed
    EQUIVALENT (exit 0)               ECO netlist against the RTL, scan_en held at 0
    SCAN SHIFT PASS                   ECO netlist
    SLVT 13,434 of 111,781 standard cells (12.0%) in build/eco/final/gse.v
    GATE RANDOM PASS                  ECO netlist, seeds 1 to 3

The ECO replaced 2,263 banned instances of R5 (47 AOI cells removed, 94
cells added in their place, 2,216 INVx1 swapped from SLVT to LVT in place).

4. Sign-off
===========

Both runs ended with SIGNOFF OPEN on the rate goal alone, and both wrote
their figures to ``runs/signoff.csv`` with ``--record``. W5 took 40 minutes
50 seconds on 6 jobs, X3 about 55 minutes on 5 jobs beside it.

::

    W5  SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record
    X3  SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable:
        antenna, rebuilt, levels, faults, record
        fail bench_mcand_per_s: 383.2 (at least 400)

The main figures of the two runs are given below.

==================================  ==============  ==============
Figure                              W5, R5          X3, ECO of R5
==================================  ==============  ==============
Setup slack at SS                   +22.6 ps        +10.8 ps
Hold slack at FF                    +8.0 ps         +9.0 ps
Clock pin slew, worst               58.4 ps         51.7 ps
Clock skew                          25.6 ps         26.2 ps
IR drop, worst rail                 1.50%           1.53%
Power, workload run                 62.2 mW         62.5 mW
Placed cells                        110,508         111,781
DRC markers judged                  0               0
Lines and branches covered          99.8%, 98.7%    99.8%, 98.7%
Mutants killed                      96.7%           96.7%
==================================  ==============  ==============

Sign-off's own count of the ECO's changes is 1,320 cells added, 47 removed,
3,816 resized and 835 moved, within its [frozen] checks, which passed. It
counts the 2,216 INVx1 swaps as resized cells and a resized cell that moved
as moved, so it differs from the project's count of section 3.

5. Not Run
==========

``signoff run --release`` was not run on either configuration, so release
1.0 has not been judged. The whole ``make signoff`` did not complete in one
run: its two sign-off runs ran out of memory side by side, and the ECO's
sign-off was then made at commit 408e723, after the fixes of section 2, in
the same checkout. ``make signoff`` now runs the two one after the other.
