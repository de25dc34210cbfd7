.. ============================================================================
.. runs.rst : table of implementation runs
.. ============================================================================

=========================
Implementation Runs Table
=========================

1. Layout Runs
==============

Each run of the flow is listed with the RTL commit that it took, the last
stage that it reached and its figures there. Setup is at SS and hold at FF,
both in ps, on the flow's estimated wires for runs that stop before routing
and at sign-off for runs that reach the final views. Area is the cell and SRAM area of the last stage. A run with a
record of its own names it. Y1 and Y2 took the arrival check on its own
branch. Y1 stopped after synthesis, whose slack before repair is not listed,
and Y2 gives the flow's own final report, since sign-off was not run on it.
The trials T1 to T10 and R11A to R11E of release 1.4 are listed in its
record, ``r11_release14.rst``, section 5.

====  =======  ==============  ========  ========  =======  ========  ====  ==========  ======================
Run   RTL      Stage reached   WNS       TNS       Hold     Overflow  DRC   Area (um2)  Record
====  =======  ==============  ========  ========  =======  ========  ====  ==========  ======================
P0    d18ebfb  placement       -4,462    -8.9e6    -16.7    n/a       n/a   n/a         ``p0_heap_path.rst``
P1    9a0490d  placement       +17.2     0         -7.0     n/a       n/a   32,455      ``p1_first_place.rst``
P2    9ede76e  clock tree      +1.4      0         +1.3     n/a       n/a   n/a         ``p1_first_place.rst``
R1    6567236  final views     +27.2     0         -2.3     0         0     32,096      ``r1_first_route.rst``
R2    6567236  final views     +27.7     0         +8.9     0         0     32,465      ``r2_signoff_timing.rst``
R3    24ee5f6  final views     +25.9     0         +5.4     0         0     n/a         ``r3_clock_leaves.rst``
R4    24ee5f6  final views     +19.4     0         +7.1     0         0     32,353      ``w1_whole_signoff.rst``
P3    24ee5f6  placement       -4.3      -4.3      +7.6     n/a       n/a   31,190      ``rate_attempt2.rst``
P4    c1e166c  placement       +9.5      0         +10.4    n/a       n/a   31,647      ``rate_attempt2.rst``
X1    24ee5f6  kit-update ECO  +24.8     0         +9.6     0         0     n/a         ``eco1.rst``
R5    442c67f  final views     +22.6     0         +8.0     0         0     32,746      ``w4_make_signoff.rst``
X3    442c67f  kit-update ECO  +10.8     0         +9.0     0         0     32,874      ``w4_make_signoff.rst``
Y1    8b1f799  synthesis       n/a       n/a       n/a      n/a       n/a   33,515      ``rate_attempt3.rst``
Y2    139ccc4  final views     +16.3     0         +5.8     0         0     38,778      ``rate_attempt3.rst``
R8    442c67f  final views     +40.2     0         +12.7    0         1     33,269      ``r8_clock_gates.rst``
R9    442c67f  final views     +32.0     0         +12.1    0         0     33,106      ``r9_release121.rst``
R8E   442c67f  kit-update ECO  +38.3     0         +13.6    0         1     n/a         ``r8_clock_gates.rst``
R10   442c67f  final views     +38.0     0         +12.8    0         0     32,346      ``r10_release13.rst``
R11   442c67f  final views     +34.5     0         +12.5    3         0     30,925      ``r11_release14.rst``
R12   61b8501  final views     +39.6     0         +13.0    3         0     31,066      ``r12_window_count.rst``
====  =======  ==============  ========  ========  =======  ========  ====  ==========  ======================

2. Proofs, Early Sign-off and CI
================================

The equivalence proofs, the early sign-off runs and the timed CI run are
listed below. C1 ran synthesis, floorplan and placement, the proof of the
placed netlist, the layout check and the check's bad case, on 8 threads. C2
ran the whole CI target while W2 ran beside it on 6 jobs, so its time is an
upper bound. The RTL column of W1, W2, G1 and K1 gives the RTL of the layout
that they judged. G1 ran only the timing checks that its record names. K1
times the layout of W3 with the updated wire capacitance.

====  =======  ================================================  ======================  ==========================
Run   RTL      What                                              Result                  Record
====  =======  ================================================  ======================  ==========================
E1    9ede76e  placed and synthesized netlists against the RTL   inconclusive, 4 tries   ``e1_equivalence.rst``
E2    6567236  placed netlist against the RTL                    equivalent, 40 s        ``e1_equivalence.rst``
S1    9a0490d  early sign-off of the placed DEF                  sdc fails (scan ports)  ``s1_early_signoff.rst``
S2    6567236  early sign-off of the placed DEF of R2            sdc fails (scan ports)  ``s1_early_signoff.rst``
C1    6567236  ``make ci-flow`` from an empty build folder       passes in 1m13s         this table
C2    57130ba  ``.ci/run`` in a fresh clone, empty HOME          passes in 9m55s         this table
C3    e5cafe1  ``.ci/run`` in a fresh clone, empty HOME, alone   passes in 9m45s         this table
W1    6567236  whole sign-off of R2, both modes, every corner    FAIL, 8 checks          ``w1_whole_signoff.rst``
W2    24ee5f6  whole sign-off of R4, both modes, every corner    FAIL, goals and record  ``w1_whole_signoff.rst``
W3    24ee5f6  ``make signoff`` from a clean checkout, 57130ba   OPEN, goals             ``w3_make_signoff.rst``
G1    24ee5f6  timing of R4 with ``scan_en`` free in shift       PASS, 5 checks          ``g1_scan_enable.rst``
K1    24ee5f6  slack of W3's layout with the kit update's rules  setup +8.3, hold +9.9   ``k1_kit_margin.rst``
I1    442c67f  whole sign-off of R5, old shift SDC               FAIL, record; goals     ``w4_make_signoff.rst``
X2    442c67f  ECO of R5 and its whole sign-off                  FAIL, 6 checks          ``w4_make_signoff.rst``
W4    442c67f  ``make signoff`` from a clean checkout, e349a77   own checks pass, OOM    ``w4_make_signoff.rst``
X3    442c67f  ECO sign-off in W4's checkout at 408e723          OPEN, goals             ``w4_make_signoff.rst``
W5    442c67f  frozen sign-off in W4's checkout, ``--record``    OPEN, goals             ``w4_make_signoff.rst``
C4    408e723  ``.ci/run`` in a fresh clone, empty HOME, loaded  passes in 12m27s        this table
W6    442c67f  ``make signoff`` from a clean checkout, 7dde52c   OPEN, goals, both       ``w6_make_signoff.rst``
V1    442c67f  ``signoff run --release``, frozen, W6 checkout     FAIL, goals             ``w6_make_signoff.rst``
V2    442c67f  ``signoff run --release``, ECO, W6 checkout        FAIL, goals             ``w6_make_signoff.rst``
C5    442c67f  ``.ci/run`` in a fresh clone of 54def9a, loaded    passes in 15m04s        this table
C6    442c67f  ``.ci/run`` in a fresh clone of 3d436c5, loaded    passes in 15m45s        this table
C7    442c67f  ``.ci/run`` in a fresh clone of 54bcbaf, alone     passes in 15m21s        this table
R6    442c67f  frozen layout with 48 spare clusters, fad3f91     flow setup +19.1        ``r6_spares.rst``
R6E   442c67f  kit-update ECO of R6, 4407a5b                     0.77% changed           ``r6_spares.rst``
R6V   442c67f  hand-off views of R6E, f292b3e                    as sign-off, 0.4 ps     ``r6_spares.rst``
W7    442c67f  ``make signoff`` from a clean checkout, ce431c9   gse FAIL, drc, goals    ``w7_make_signoff.rst``
W7E   442c67f  ECO of R6 with one net rerouted, 2f3baa3          see record              ``w7_make_signoff.rst``
M1    442c67f  metal fix of patch A on the hand-off layout       proved, timed           ``m1_metal_fix.rst``
M2    442c67f  metal fix of patch B on the hand-off layout       see record              ``m1_metal_fix.rst``
M3    442c67f  bad patch, 32 new flops                           stops at the spare map  ``m1_metal_fix.rst``
M2S   442c67f  whole sign-off of patch B, without ``--record``   FAIL, record; goals     ``m1_metal_fix.rst``
C8    442c67f  ``.ci/run`` in a fresh clone of a59666c, loaded   passes in 17m15s        this table
C9    442c67f  ``.ci/run`` in a fresh clone of d0f41cb, loaded   passes in 16m44s        this table
W8    442c67f  R7 and its sign-off, W7's checkout at 148f806     OPEN, goals             ``w8_r7.rst``
W8C   442c67f  own checks of R7, ECO of R7 (W8E), views          every check as meant    ``w8_r7.rst``
W8S   442c67f  whole sign-off of the ECO of R7, ``--record``     OPEN, goals             ``w8_r7.rst``
M4    442c67f  ``make meco-patches`` on the ECO of R7            exit 0, as meant        ``w8_r7.rst``
M4S   442c67f  whole sign-off of patch B, ``--record``           OPEN, goals             ``w8_r7.rst``
V3    442c67f  ``signoff run --release``, R7, beside M4S         stopped at 44.7 GB      ``w8_r7.rst``
V4    442c67f  ``signoff run --release``, ECO of R7, alone       FAIL, goals             ``w8_r7.rst``
V5    442c67f  ``signoff run --release``, R7, alone              FAIL, goals             ``w8_r7.rst``
V6    442c67f  ``signoff run --release``, patch B, alone         FAIL, goals             ``w8_r7.rst``
C10   442c67f  ``.ci/run`` in a fresh clone of 73ac395, loaded   passes in 17m13s        this table
PW1   442c67f  power breakdown of W8S, 1.1's hand-off layout     25.2 mW standard cells  ``pw1_power_breakdown.rst``
Q1    442c67f  power and slack of R8A, gates from synthesis      17.3 mW, +39.9, +13.0   ``r8_clock_gates.rst``
D1    442c67f  drc, draw 1, ECO of R8A                           FAIL, 2 markers         ``r8_clock_gates.rst``
R8B   442c67f  R8 with placement blocked beyond reach            ECO padded 9,713 cells  ``r8_clock_gates.rst``
D2    442c67f  drc, R8C's ECO draws 1-3, R8C draw 1 (to D5)      3 markers in all        ``r8_clock_gates.rst``
D6    442c67f  drc, draws 2 and 3, ECO of R8D, 857168b (to D7)   PASS, PASS              ``r8_clock_gates.rst``
W9    442c67f  ``make signoff``, fresh clone of 857168b          gse FAIL, electrical    ``r8_clock_gates.rst``
U1    442c67f  mutants, draw 2 and default, own proofs (to U4)   6 survivors settled     ``s2_mutants_seed2.rst``
M5    442c67f  metal fixes A and B on held wires, 1.1 hand-off   0 nets rerouted beside  ``m5_metal_masks.rst``
C11   442c67f  ``.ci/run``, fresh clone of the CI fix, loaded    passes in 16m58s        this table
W10   442c67f  ``make signoff``, fresh clone of 56efef1          gse FAIL, drc, clocks   ``r8_clock_gates.rst``
D8    442c67f  drc, draws 2 and 3, ECO of R8, 56efef1 (to D9)    FAIL 1 marker, PASS     ``r8_clock_gates.rst``
W10S  442c67f  ``make signoff-eco --record`` in W10's clone      FAIL gse_eco            ``r8_clock_gates.rst``
M6    442c67f  metal fix flow on R8's hand-off, development      A, B proved, timed      ``r8_clock_gates.rst``
C12   442c67f  ``.ci/run``, fresh clone of 1899afc, empty HOME   passes in 18m36s        this table
U5    442c67f  mutants, draw 2, patience 10, scratch checkout    FAIL, 83.3%, as U1      ``r9_release121.rst``
PW2   442c67f  power breakdown of W10S, gated netlist            17.5 mW, by unit        ``pw2_power_breakdown.rst``
W11   442c67f  ``make signoff``, fresh clone of a42ab89          exit 0, OPEN, goals     ``r9_release121.rst``
W11S  442c67f  ECO's sign-off in W11's ``make signoff``          OPEN gse_eco, goals     ``r9_release121.rst``
D10   442c67f  drc, draw 2, R9; draws 2 to 5, its ECO (to D14)   PASS in all five        ``r9_release121.rst``
M7    442c67f  ``make meco-patches``, W11's clone                exit 0, A, B proved     ``r9_release121.rst``
W11M  442c67f  patch B's whole sign-off, W11's clone             OPEN gse_meco, goals    ``r9_release121.rst``
PW3   442c67f  power breakdown of W11S                           17.57 mW, by unit       ``r9_release121.rst``
C13   442c67f  ``.ci/run``, fresh clone of 96466fe, loaded       passes in 17m39s        this table
V7    442c67f  ``signoff run --release``, ECO of R9, beside V8   stopped for memory      ``r9_release121.rst``
V8    442c67f  ``signoff run --release``, R9, beside V7          stopped for memory      ``r9_release121.rst``
W12   442c67f  ``make signoff``, fresh clone of 5fbe8e2          exit 0, OPEN, goals     ``r10_release13.rst``
W12S  442c67f  ECO's sign-off in W12's ``make signoff``          OPEN gse_eco, goals     ``r10_release13.rst``
D15   442c67f  drc, draw 2, R10; draws 2 to 5, its ECO (to D19)  PASS in all five        ``r10_release13.rst``
M8    442c67f  ``make meco-patches``, W12's clone                exit 0, A, B proved     ``r10_release13.rst``
W12M  442c67f  patch B's whole sign-off, W12's clone             OPEN gse_meco, goals    ``r10_release13.rst``
PW4   442c67f  power breakdown of W12S                           15.34 mW, by unit       ``pw4_power_breakdown.rst``
H1    442c67f  ``make top-model``, hand-off models at a top      PASS, within 3.4 ps     ``r10_release13.rst``
V9    442c67f  ``signoff run --release``, R10, alone             FAIL, goals             ``r10_release13.rst``
V10   442c67f  ``signoff run --release``, ECO of R10, alone      FAIL, goals             ``r10_release13.rst``
V11   442c67f  ``signoff run --release``, patch B, alone         FAIL, goals             ``r10_release13.rst``
C14   442c67f  ``.ci/run``, fresh clone of 36a039a, empty HOME   passes in 14m38s        this table
W13   442c67f  ``make signoff``, fresh clone of 0b84a9f          exit 0, OPEN, goals     ``r11_release14.rst``
W13S  442c67f  ECO's sign-off in W13's ``make signoff``          OPEN gse_eco, goals     ``r11_release14.rst``
D20   442c67f  drc, draw 2, R11; draws 2 to 5, its ECO (to D24)  PASS in all five        ``r11_release14.rst``
M9    442c67f  ``make meco-patches``, W13's clone                exit 0, A, B proved     ``r11_release14.rst``
W13M  442c67f  patch B's whole sign-off, W13's clone             OPEN gse_meco, goals    ``r11_release14.rst``
PW5   442c67f  power breakdown of W13S                           14.88 mW, by unit       ``pw5_power_breakdown.rst``
H2    442c67f  ``make top-model``, release 1.3's derated models  PASS, as H1 to 0.1 ps   ``r11_release14.rst``
H3    442c67f  ``make top-model``, W13's derated models          PASS, within 4.9 ps     ``r11_release14.rst``
C15   442c67f  ``.ci/run``, fresh clone of b70bd3d, empty HOME   passes in 13m51s        this table
C16   442c67f  ``.ci/run``, fresh clone of 0b84a9f, empty HOME   passes in 14m31s        this table
B1    61b8501  ``make -C tb window``, before and after the fix    6 FAIL, then 6 PASS     ``r12_window_count.rst``
Z1    442c67f  synthesis of d6723f0's RTL, cell count            58,296 of 72,092 cells  ``r12_window_count.rst``
W14   61b8501  ``make signoff``, fresh clone of 9c0174e          OPEN gse, goals         ``r12_window_count.rst``
W14S  61b8501  ECO's sign-off in W14's ``make signoff``          not ended               ``r12_window_count.rst``
M10   61b8501  ``make meco-patches``, W14's clone, 9c0174e       exit 2, A inconclusive  ``r12_window_count.rst``
M10b  61b8501  ``make meco-patches``, W14's clone, abde13e       A, B proved, timed      ``r12_window_count.rst``
Q4    61b8501  ECO's slack, electrical, frozen, clocks only      3 PASS, clocks not end  ``r12_window_count.rst``
C17   61b8501  ``.ci/run``, fresh clone of f70a97a, loaded       passes in 31m32s        this table
W15S  61b8501  ECO's sign-off, W14's build, edb6047, --record    OPEN gse_eco, goals     ``r12_window_count.rst``
W15M  61b8501  patch B's sign-off on M10b's layout               electrical FAIL, slew   ``r12_window_count.rst``
M11   61b8501  patches B and A from the map, 15d3cf9             B 28 spares, proved     ``r12_window_count.rst``
PW6   61b8501  power breakdown of W15S, 1.5's hand-off layout    15.33 mW, cells         ``pw6_power_breakdown.rst``
H4    61b8501  ``make top-model``, W14's hand-off views          FAIL, 6 input rows      ``r12_window_count.rst``
H5    61b8501  ``make handoff top-model``, 9b91fe7               FAIL, 1 row; bad pass   ``r12_window_count.rst``
C18   61b8501  ``.ci/run``, fresh clone of d4baf6e, loaded       passes in 31m44s        this table
W16M  61b8501  patch B's sign-off on M11's layout, 15d3cf9       OPEN gse_meco, goals    ``r12_window_count.rst``
M12   61b8501  ``make meco-patches``, W14's clone, 15d3cf9       exit 0, 4 proofs EQUIV  ``r12_window_count.rst``
C19   61b8501  ``.ci/run``, fresh clone of 2f1001e, loaded       passes in 23m55s        this table
D25   61b8501  drc, draw 2, R12's ECO; draw 2, R12 (D26)         PASS, PASS              ``r12_window_count.rst``
D27   61b8501  drc, draws 3 and 4, R12's ECO (D27, D28)          PASS, PASS              ``r12_window_count.rst``
====  =======  ================================================  ======================  ==========================

3. Releases
===========

Each release is named by its commit. The table below gives the layout that
it hands off and the runs that give its figures.

=======  ==============  ======================================  ========================
Release  Commit          Hand-off layout                         Runs
=======  ==============  ======================================  ========================
1.0      88e065b         ECO of R5 (design scripts of 7dde52c)   W6, V1, V2
1.1      148f806         ECO of R7 with spares                   W8, W8S, M4, M4S, V4-V6
1.2      959898a         ECO of R8, clock gates (SIGNOFF FAIL)   W10, W10S, M6, D8, D9
1.2.1    a42ab89         ECO of R9, routed from M2               W11, W11S, M7, W11M, D10-D14
1.3      5fbe8e2         ECO of R10, outline at 52%              W12, W12S, M8, W12M, D15-D19
1.4      0b84a9f         ECO of R11, area recovery               W13, W13S, M9, W13M, D20-D24
1.5      9b91fe7         ECO of R12, rate window count           W14, W15S, M12, W16M, D25-D28
=======  ==============  ======================================  ========================

Commit d0f41cb was a candidate for release 1.1 with layout R6, whose own
sign-off failed DRC on one marker (run W7). It was replaced by 148f806, whose
route stage routes that spot again (layout R7).
