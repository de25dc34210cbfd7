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

The standard-cell power rises by 0.47 mW, of which the 616 heap bits that
synthesis left ungated are the likely part (their clock pins toggle every
cycle); the power breakdown by kind (``make power-breakdown``) comes after
the ECO's sign-off in ``make signoff`` and was not reached.

4. Hand-off Sign-off
====================

The ECO's whole sign-off (W14S) started in W14's ``make signoff`` at 04:14
UTC and had not ended when the session stopped; the checks that it had passed
by then are listed in section 7. Run Q4 (``signoff run signoff/gse_eco.toml
--only slack,electrical,frozen,clocks -j 4 -D frozen=build/flow/final``)
started at 03:52 UTC beside it and passed these checks:

::

    PASS  frozen       8 of 8 items passed, 377 s
    PASS  electrical   13 of 13 items passed, 1518 s
    PASS  slack        36 of 36 items passed, 1522 s

Its slack check read +34.6 ps of setup at SS and +13.3 ps of hold at FF on
the ECO of R12 (the worst lines of its timing tables; release 1.4's hand-off:
+33.3 and +13.3 ps). Its clocks check waits on the exception audit, as in
W14, and had not ended.

5. Metal Fix
============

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
clone, ran from 02:30 to 05:07 UTC (2 h 36 min, beside W14's sign-offs) and
ended with no error line; its exit code was not captured, since the script
that waited on it was stopped before it ended, so that patch B's whole
sign-off would not start beside the ECO's.

=======  ==================================================  =====================  ======================
Patch    Spares used                                         Nets changed           Mask layers changed
=======  ==================================================  =====================  ======================
A        2 XOR2x1                                            7, 0 others rerouted   M2 to M7, V1 to V6
B        9 NAND2x1, 5 NOR2x1, 4 INVx1, 3 AO22x1, 1 AOI22x1,  55, 0 others rerouted  M2 to M7, V1 to V6
         1 DFFHQNx1
=======  ==================================================  =====================  ======================

All four proofs ended EQUIVALENT (patch A's netlist and RTL, patch B's
netlist and RTL), sign-off's slack check passed on both (+34.6 ps of setup
at SS and +13.3 ps of hold at FF), the spare, layout, M1 wire, report and
gate-level checks passed, and the bad cases ``meco_masks_unreadable``,
``meco_bad``, ``meco_report_moved`` and ``meco_equivalence_released``
failed as expected. Patch B uses 23 spares here (24 on R11's hand-off).

6. CI
=====

Run C17: ``.ci/run`` in a fresh clone of f70a97a with an empty HOME passed
in 1,892 s, beside W14's sign-off and M10b, so its time is an upper bound.
It now includes the rate window bench.

7. Not Run or Not Met
=====================

* The hand-off sign-off W14S did not end. By 05:10 UTC it had passed lock,
  design, size, placement, structure, grid, frozen, crossings, equiv, lvs,
  bench, coverage, parasitics, electrical, slack, corners, power and macros
  (18 checks, the last after 3,325 s); its figures are written into its
  report only at its end, so none are quoted from it. Patch B's whole
  sign-off was not started: each whole sign-off of this layout takes about two and a
  half hours, most
  of it in the timing checks' exception audit, which runs on one thread for
  each mode and took about 1 h 40 min on the frozen layout.
* The power breakdown of the hand-off layout was not reached.
* ``signoff run --release`` was not run on R12 or its ECO.
* The drc draws beyond sign-off's own were not run on R12 or its ECO.
* The hand-off models were not timed at the test top (``make top-model``).
* The 616 heap bits without clock gates are a synthesis outcome of this RTL
  at this clock; no change was made to gate them again.
