.. ============================================================================
.. r12_window_count.rst : rate window count fix and layout R12
.. ============================================================================

==================================================
Run Record: Rate Window Count and Layout R12
==================================================

1. Change
=========

The rate window of the specification, section 8, closes at a search's last
non-void extraction. The controller took the window's snapshot of its
candidate and cycle counts when the heap answered that extraction, so an offer
taken between the extraction's issue and the heap's answer was counted,
although it stands after the extraction in the command order of section 2.3.
With full lists and responses returned 1 cycle after each request, the first
distance after the last non-void extraction is taken in the cycle after the
issue and the heap answers a cycle later, so ``WINDOW_CAND`` read one offer
too many a search, and a search with no window (its last non-void extraction
before the first offer of expansion ``2D``) could count one offer and two
cycles. No result or request was wrong.

Commit 61b8501 keeps the running counts of each extraction's issue cycle in a
four-entry queue while the extraction is in flight and takes them when the
heap answers it non-void; an extraction issued before the window opened
closes no window. The heap answers in issue order. An assertion in simulation
stops a fifth extraction in flight; the locked bench's runs reach two (a
probe of the extraction count in flight on the workload, basic, limits, ef1
and revisit runs, not committed). ``WINDOW_CYCLES`` closes at the same cycle
as ``WINDOW_CAND``.

Commit 9c0174e lists the cell count and the south pin order as open targets
and compares the count script with the requirements' 50,000 cells. Commits
52c3728 and abde13e change the metal fix's synthesis only (section 5).

2. Bench
========

``tb/window_tb.sv`` (``make -C tb window``) runs the graph ``window`` (3,000
nodes, full 32-ID lists, ``tests/gen_window_cases.py``) with responses 1 and
30 cycles after each request, and compares each query's change of
``WINDOW_CAND`` with the model's count of the offers of expansions ``2D`` to
``jlast - D``.

=================  ==========================================  ==========================
Run                Before the change (RTL of d6723f0)           After (61b8501)
=================  ==========================================  ==========================
limit80, 1 cycle   FAIL: query 0 rose by 665, model 664         PASS, 6 queries
limit49, 1 cycle   FAIL: query 0 rose by 1 and 2 cycles, no     PASS, 6 queries
                   window in the model
ef64, 1 cycle      FAIL: query 0 rose by 3,125, model 3,124     PASS, 3 queries
limit80, 30        FAIL: query 0 rose by 665, model 664         PASS
limit49, 30        FAIL: query 0 rose by 1 and 2 cycles         PASS
ef64, 30           FAIL: query 1 rose by 3,186, model 3,185     PASS
=================  ==========================================  ==========================

The bench stops at the first query that fails. The locked bench's twelve runs
and the twelve crowded-table runs (``make -C tb arrival``) pass on 61b8501.
The workload run gives 41,081 cycles as before, a window figure of 383.1 M/s
(383.2 before), 228.5 M/s over the layer-0 time and a port bound of
353.5 M/s.

3. Layout R12 (run W14)
=======================

Run W14 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of 9c0174e with an empty build folder, started at 00:16 UTC. Its design,
constraints and layout scripts are those of release 1.4 but for the RTL of
61b8501, so the flow laid the block out again from synthesis.

* Synthesis: 72,967 cells and 11,483.75 um2 (release 1.4: 72,092 and
  11,342.98), 59,052 cells before scan and buffering (58,296), of which
  ``u_ctrl`` 4,083 (3,733); 1,715 synthesis clock gates for 9,640 bits
  (1,805 for 10,156): in this build 616 bits of ``u_heap.flop_q`` and
  ``u_heap.stage_word_q`` keep their multiplexers, since synthesis found
  their enables late. Starting utilization 52.26% in the outline of
  release 1.4, within 0.5 of 52%.
* Flow: final setup +32.9 ps at SS and hold +11.4 ps at FF on the flow's
  extraction; the last global route left 3 tracks of overflow on 3 gcell
  edges, and detailed routing ended with 0 violations; 57.58% utilization.
* Account (``make account``): 87,578 logic cells, 14,156.68 um2; the layout
  adds 14,611 cells and 2,672.94 um2, of which 1,373.64 um2 beyond the scan
  swap (R11: 14,926 cells, 1,387.79 um2); 4,485 hold cells (R11: 5,063).
* Own checks, all passed: layout, M1 wires, spares (1,152 in 48 clusters,
  reach 43.6 um), scan shift through 24 chains of 742 and 743 flops, clock
  gates, four-state reset, cell count (SLVT 18.9% of 87,578), gate-level
  reset tests from random starts, mutant kills and proofs, bad cases.
* ECO of R12: 2,129 banned-cell replacements, 546 other changes (0.63% of
  the frozen logic cells), SLVT 16.8% of 87,830, spares and ties unchanged,
  layout check and change count pass, and the hand-off views were written.

The whole sign-off of ``gse`` on R12 ended as below, after 8,967 s, of which
the timing checks' exception audit took most::

    SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ====================  ====================
Figure                     R11, W13 (1.4)        R12, W14
=========================  ====================  ====================
Setup, SS                  +34.5 ps              +39.6 ps
Hold, FF                   +12.5 ps              +13.0 ps
Shift setup, SS            +1,189.0 ps           +1,180.9 ps
Clock pin slew, TT         20.5 ps               19.9 ps
Clock skew                 30.5 ps               30.0 ps
Static IR drop             1.34% (9.4 mV)        1.54% (10.8 mV)
Standard-cell power        14.66 mW              15.13 mW
Logic cells                87,018                87,578
Wire length                979,054 um            1,002,605 um
DRC                        0 markers, draw 1     0 markers, draw 1
Mutants, lines, branches   96.7%, 99.8%, 98.7%   96.7%, 99.8%, 98.7%
Window figure              383.2 M/s             383.1 M/s
=========================  ====================  ====================

The standard-cell power rises by 0.47 mW; the breakdown of the hand-off
layout by kind and unit (section 6) puts most of it in register clock pins
and the clock tree.

4. Hand-off Sign-off (run W15S)
===============================

The ECO's whole sign-off in W14's ``make signoff`` (W14S) was stopped before
it ended, with 18 checks passed. The build folder of W14's clone was
kept, so run W15S is ``make signoff-eco SIGNOFF_FLAGS=--record`` (the last
sign-off of ``make signoff``, ``signoff run signoff/gse_eco.toml -j 6
--record``) in that clone, pulled to edb6047, whose changes after 9c0174e
touch no design, constraint, layout or ECO file. It started at 05:34 UTC,
beside patch B's sign-off (section 5) and run C18, and ended with exit 0
after 6,843 s::

    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The exception audit ended at 6,809 s, and the drc check, the slowest before
it, at 4,750 s. The goals check fails only the rate goal, which the pending
list carries.

=========================  ====================  ====================
Figure                     1.4 hand-off, W13S    R12 hand-off, W15S
=========================  ====================  ====================
Setup, SS                  +33.3 ps              +34.6 ps
Hold, FF                   +13.3 ps              +13.3 ps
Shift setup, SS            +1,187.8 ps           +1,179.0 ps
Clock pin slew, TT         21.6 ps               20.9 ps
Clock skew                 31.5 ps               31.5 ps
Static IR drop             1.34% (9.4 mV)        1.55% (10.9 mV)
Standard-cell power        14.88 mW              15.33 mW
Logic cells                87,288                87,830
Cell area                  14,033.7 um2          14,174.3 um2
Wire length                979,314 um            1,002,978 um
DRC                        0 markers, draw 1     0 markers, draw 1
Mutants, lines, branches   96.7%, 99.8%, 98.7%   96.7%, 99.8%, 98.7%
=========================  ====================  ====================

Its record wrote the ``gse_eco`` rows of ``runs/signoff.csv``. The ECO's own
figures of section 3 (2,129 banned cells replaced, 546 other changes, 0.63%)
stand, and the SLVT share of the ECO netlist is 16.8% of 87,830 cells (the
count check of W14).

5. Metal Fix
============

5.1 Runs M10 and M10b
---------------------

``make meco-patches`` (run M10) in W14's clone first stopped with exit 2 on
patch A's netlist proof: eqcheck found no relation between the registers and
ended inconclusive. The patched synthesis, with the updated views under which
the clock is out of reach, gated the 616 heap bits that the frozen synthesis
had left ungated, behind 110 more gates, so the patched netlist's clock
gating no longer matched the layout's. Commits 52c3728 and abde13e make the
patched synthesis take every register that the frozen netlist holds without
a synthesis gate (8,187 of 17,827) as one that gets none
(``scripts/gate_exceptions.py``, which fails on a netlist without registers
or gates and on a missing file). The patched synthesis of patch A then had
the frozen netlist's 1,715 gates for 9,640 bits, and took 16 minutes instead
of one. Run M10b, ``make meco-patches THREADS=8`` on abde13e in the same
clone, ran from 02:30 to 05:07 UTC and ended with no error line: patch A used
2 XOR2x1 spares on 7 nets, patch B 23 spares on 55 nets, with 0 other nets
rerouted, and all four proofs ended EQUIVALENT.

5.2 Patch B's Sign-off Fails on Slew (run W15M)
-----------------------------------------------

Run W15M, ``signoff run signoff/gse_meco.toml -D patch=B -j 4 --record`` on
M10b's layout, started at 05:36 UTC beside W15S. Its electrical check failed
at 1,939 s::

    FAIL  electrical   11 of 13 items passed, 1939 s
            fail slew/func/SS: 4 pins over; worst spare_c29_nand2x1_1/B 0.3921 ns (at most 0.32), _083210_/B 0.392 ns (at most 0.32)
            fail slew/shift/SS: 4 pins over; worst spare_c29_nand2x1_1/B 0.3921 ns (at most 0.32), _083210_/B 0.392 ns (at most 0.32)

The net was ``net64649``, driven by the repair inverter ``rebuffer64673``
(INVxp33) at (214.7, 119.9) um. Patch B tapped it for input B of
``spare_c29_nand2x1_1`` at (224.0, 146.3) um, 35.9 um away, and the weak
inverter's output slew rose to 392 ps at SS on all four pins of the net. Its
slack, structure, lvs, equivalence and the ten other checks before it had
passed. The fix's own timing run had run sign-off's slack check only, so
M10b had not seen it. W15M was stopped after the failure, since its layout
was to be made again.

5.3 The Tap Rule (commit 15d3cf9) and Run M11
---------------------------------------------

Commit 15d3cf9 changes the map stage (``eco/metal_map.py``): a spare input
that would tap a net driven by a buffer or inverter of less than x1 drive (an
``xp`` master) from more than 10 um away taps that cell's input net instead,
through a free INVx1 spare near the spare where the cell inverts, and so on
up a chain of such cells. The input net's driver is stronger, and the new
wire joins that net's existing wiring where it passes nearest. 10 um keeps
a sub-x1 driver's added wire to less than a third of the 35.9 um that gave
392 ps. The fix's own timing run (``meco-timing``) now runs sign-off's
electrical check beside its slack check.

Run M11 built patch B again from the map stage in the same clone (``make
PATCH=B meco-finish``, 104 s, then ``make PATCH=B meco-spares meco-report
meco-equivalence meco-bench``, 248 s). The map took five taps to the input
net: net64649 (INVxp33, 35.9 um), ``_028975_`` (INVxp33, 23.0 um),
``_029781_`` (INVxp33, 18.0 um), ``_029754_`` (INVxp67, 13.0 um) and
``_029213_`` (INVxp33, 15.6 um), each through a spare INVx1 1.1 to 12.6 um
from the spare that it feeds. The input nets are driven by an INVx3 and by
flip-flop outputs.

=======  ==================================================  =====================
Patch    Spares used                                         Nets changed
=======  ==================================================  =====================
A        2 XOR2x1 (unchanged)                                7, 0 others rerouted
B        9 NAND2x1, 5 NOR2x1, 9 INVx1, 3 AO22x1, 1 AOI22x1,  61, 0 others rerouted
         1 DFFHQNx1 (28; 23 in M10b)
=======  ==================================================  =====================

The route ended with 0 violations, no cell was added, moved or resized, the
spare check and layout check passed, patch B's netlist proof against the
patched synthesis ended EQUIVALENT, and its bench test passed on the
netlist. Patch A's map took no tap to an input net; its layout was made again
by the same commands (``make PATCH=A meco-finish meco-spares meco-report
meco-equivalence meco-bench``, 358 s) and its netlist proof ended EQUIVALENT.

5.4 Patch B's Sign-off (run W16M)
---------------------------------

Run W16M, ``signoff run signoff/gse_meco.toml -D patch=B -j 4 --record`` on
M11's layout of patch B (commit 15d3cf9), started at 06:20 UTC beside W15S,
M12 and C18. Its electrical check passed at 3,166 s, with the worst slew at
``spare_c28_nor2x1_4/B``, 286.5 ps at SS against 320 ps.

It ended with exit 0 after 9,774 s (beside W15S, M12, D25, D26 and C18)::

    SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +34.6 ps at SS and hold +12.9 ps at FF, shift setup
+1,179.0 ps, clock pin slew 20.9 ps, skew 31.5 ps, IR drop 1.55% (10.9 mV),
standard-cell power 15.34 mW, 87,830 cells, 0 cells added and 61 nets
rerouted against the hand-off, wire length 1,004,177 um, DRC 0 markers in
draw 1, lines 99.8% and branches 98.9% of the patched RTL, mutants 96.7%. Its
record wrote the ``gse_meco`` rows of ``runs/signoff.csv``.

5.5 The Qualification Runs (run M12)
------------------------------------

Run M12 is ``make meco-patches THREADS=8`` in W14's clone on 15d3cf9 (its
later sub-makes read 9b91fe7's makefiles, which change the hand-off views
only), started at 07:44 UTC beside W16M; it ended with exit 0 after 5,492 s.
Patches A and B kept M11's layouts (their stages were up to date), and every
check ran again:

* spare, layout and M1 wire checks, change reports: A 7 nets and B 61 nets
  changed, 0 other nets rerouted, 0 of 229,218 components changed;
* masks: M2 to M7 and V1 to V6 differ for each patch, M1 and V0 do not;
* the netlist proof against the patched synthesis and the proof against the
  patched RTL, for each patch: all four EQUIVALENT;
* each patch's bench test on its netlist passed;
* the fix's own timing run, sign-off's slack and electrical checks: PASS for
  both, +34.6 ps of setup at SS, and +13.3 ps (A) and +12.9 ps (B) of hold at
  FF;
* the bad cases ``meco_masks_unreadable``, ``meco_bad``,
  ``meco_report_moved`` and ``meco_equivalence_released`` failed as
  expected.

6. Power of the Hand-off Layout (run PW6)
=========================================

Run PW6 is ``make power-breakdown power-image`` on W15S's sign-off in W14's
clone (47 s). ``runs/pw6_power_breakdown.rst`` holds its report, generated
by ``scripts/power_breakdown.py``; ``doc/images/gse_gated_release15.png`` is its
picture of the registers by unit and gating. Against release 1.4's hand-off
(PW5), in mW at TT:

==========================  ==========  ==========  ======
Kind                        1.4, PW5    R12, PW6    Change
==========================  ==========  ==========  ======
Clock tree above the gates  3.759       3.978       +0.219
Clock tree below the gates  2.165       2.209       +0.044
Clock gates                 0.729       0.682       -0.047
Register clock pins         2.804       3.043       +0.239
Register data               1.219       1.211       -0.008
Combinational logic         3.923       3.910       -0.013
Leakage                     0.279       0.300       +0.021
Standard cells              14.877      15.333      +0.456
==========================  ==========  ==========  ======

The heap takes 3.297 mW (2.991 in PW5): its gated register clock pins
0.994 mW (0.761), its tree below the gates 1.139 mW (1.060) and its clock
gates 0.091 mW (0.129). The 616 heap bits that this
synthesis left without a gate of their own are clocked by the heap's coarser
gated clocks on every cycle that those run, which accounts for the heap's
clock pin rise. The controller takes 1.059 mW (0.981), with 200 more
registers for the window snapshots. 17,923 registers (17,723).

7. Hand-off Models at the Test Top (runs H4 and H5)
===================================================

Run H4 is ``make top-model top-model-bad THREADS=4`` in W14's clone after
W15S. ``make top-model`` ended with TOP MODEL FAIL, so the bad cases were not
run. Run H5 is ``make handoff THREADS=8`` (172 s) and the same two targets on
commit 9b91fe7, which writes the constraints of each corner from that
corner's session of the views; ``make top-model`` ended with TOP MODEL FAIL
on one row, and ``make top-model-bad``, run on its own after it, passed: all
six bad cases failed as expected. The input rows in ps (every output row of
both runs agrees with sign-off within 4.9 ps):

========  ============  =========  ======  ======  ======  ======  ======  ======
Check     Group         Sign-off   H4      H4      H4      H5      H5      H5
                                   Block   Top     Top-SO  Block   Top     Top-SO
========  ============  =========  ======  ======  ======  ======  ======  ======
SS setup  ``mem_req_``  331.5      332.0   333.9   +2.4    332.0   333.9   +2.4
SS setup  ``mem_rsp_``  163.7      164.1   166.1   +2.5    164.1   166.1   +2.5
SS setup  ``qry_``      139.1      139.7   141.7   +2.6    139.7   141.7   +2.6
SS setup  ``res_``      97.4       97.8    99.7    +2.3    97.8    99.7    +2.3
SS setup  ``s_axil_``   959.5      959.3   961.7   +2.2    959.3   961.7   +2.2
SS setup  ``scan_``     188.0      188.5   183.4   -4.6    188.5   183.4   -4.6
FF hold   ``mem_req_``  37.6       42.3    43.6    +5.9    37.1    38.3    +0.7
FF hold   ``mem_rsp_``  18.4       23.1    24.1    +5.7    17.9    18.9    +0.5
FF hold   ``qry_``      16.5       21.2    22.2    +5.7    16.0    17.0    +0.5
FF hold   ``res_``      44.8       49.5    50.7    +5.9    44.2    45.5    +0.7
FF hold   ``s_axil_``   15.8       16.9    18.1    +2.3    15.8    17.0    +1.2
FF hold   ``scan_``     20.8       25.5    26.8    +6.0    20.2    21.5    +0.7
========  ============  =========  ======  ======  ======  ======  ======  ======

In H4 the hold of the five ``clk_core`` input groups read 5.7 to 6.0 ps above
sign-off at the top, so the models and constraints hid that much input hold.
The top agreed with the block session within 1.3 ps, so the gap lay between
the hand-off constraints and sign-off. The hand-off SDC is written with each
port budget against the register clock pin nearest the mean clock arrival
(``-reference_pin``). Before 9b91fe7 both modes' SDC were written in the SS
session, which chose ``u_staging.arrived[0][237]``; sign-off's FF session
chooses ``u_id_fifo.g_entry[6].stored[8]``. A scratch timing session at FF
on sign-off's database and extraction, not part of the repository, timed the
worst ``mem_req_`` hold path (``mem_req_ready`` to
``u_fetch.request_valid``) at 37.63 ps with sign-off's constraints and at
42.35 ps with the hand-off SDC: the SS register's early arrival at FF is
162.22 ps against 157.50 ps. In release 1.4 (H3) the two registers fell the
other way, and the block session read 3.4 to 3.5 ps below sign-off.

Commit 9b91fe7 writes ``gse_func_ff.sdc`` and ``gse_shift_ff.sdc`` from the
FF session beside the SS files, and the test top takes each corner's. The FF
session chooses ``u_nbr_list.hold_data[1][90]`` for ``clk_core`` and
``u_csr.list_base_reg[0][22]`` for ``clk_cfg``, and every hold row of H5 agrees
with sign-off within 1.2 ps.

The row left is the setup of the ``scan_`` inputs at SS: the top reads
183.4 ps on ``scan_in[4]``, 5.1 ps below the block session's 188.5 ps and
4.6 ps below sign-off's 188.0 ps. The model is the more pessimistic side. The
port is on the north edge at (36.1, 168.8) um and its chain's first register,
``u_results.entry_key[13][31]``, at (113.6, 44.0) um; in H3 the same group read
1.0 ps above the block session. Its port buffer ``input30849`` (HB1xp67)
stands at (116.1, 154.4) um, 94 um of Manhattan distance from the pin, so the
port's net carries 18.1 fF, which the model gives as the pin's lumped
capacitance (scan_in[15] carries 20.6 fF, scan_in[3] 16.8 fF). The block
session times the driver into that net's distributed wiring. That this
accounts for the 5.1 ps is likely but was not shown.

8. DRC Draws (runs D25 to D28)
==============================

Sign-off's drc check judges 116 of the die's 578 windows a draw, and
``--seed`` draws others. Draw 1 is part of each whole sign-off (W14, W15S,
W16M). Draw 2 of the hand-off layout (D25) and of the frozen layout (D26) ran
with ``signoff run signoff/NAME.toml --only drc --seed 2 -j 2``, each with its
own ``--out``, in W14's clone beside W16M and C19; both passed with no
marker (D25 below, D26 alike)::

    PASS  drc          3 of 3 items passed, 4305 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 60545 markers lie in 15 rules that stock blocks break too, and are not judged

Draws 3 and 4 of the hand-off layout (D27, D28) ran the same way from 09:43 UTC,
side by side, and passed with no marker (4,312 and 4,378 s).
``scripts/drc_windows.py`` counts the windows that each draw adds:

=================  ======  =====  =========================  ===================
Layout             Draw    Run    Windows, new of 116        Judged of 578
=================  ======  =====  =========================  ===================
Frozen R12         1       W14    116                        116
Frozen R12         2       D26    73                         189
Hand-off (ECO)     1       W15S   116                        116
Hand-off (ECO)     2       D25    73                         189
Hand-off (ECO)     3       D27    48                         237
Hand-off (ECO)     4       D28    30                         267
=================  ======  =====  =========================  ===================

389 of the frozen layout's windows and 311 of the hand-off layout's are
judged by no draw.

9. CI
=====

Run C17: ``.ci/run`` in a fresh clone of f70a97a with an empty HOME passed
in 1,892 s, beside W14's sign-off and M10b, so its time is an upper bound.
It includes the rate window bench. Run C18: ``.ci/run`` in a fresh clone of
d4baf6e (the metal fix's tap rule and the pending row's count) with an empty
HOME passed in 1,904 s, beside W15S, W16M and M12. Run C19: the same on a
fresh clone of 2f1001e (release 1.5 with its records) passed in 1,435 s,
beside the drc draws D25 to D28; the later commits change documents only.

10. Not Run or Not Met
======================

* The sustained rate goal, 383.1 M/s in the window against 400, stays open in
  every configuration, and the cell count and south pin order stay open
  (``signoff/pending``).
* The test top's check fails on one row: the SS model's setup of the
  ``scan_`` inputs reads 5.1 ps below the block session, against the check's
  5 ps (run H5, section 7).
* ``signoff run --release`` was not run on R12, its ECO or patch B.
* 389 of the frozen layout's 578 drc windows and 311 of the hand-off
  layout's are judged by no draw (section 8).
* The 616 heap bits without clock gates of their own are a synthesis outcome
  of this RTL at this clock; no change was made to gate them again.
* W15S and W16M ran beside each other and beside M12 and C18, not alone.
