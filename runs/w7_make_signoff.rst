.. ============================================================================
.. w7_make_signoff.rst : whole sign-off of release 1.1
.. ============================================================================

=============================================
Run Record: W7, Whole Sign-off of Release 1.1
=============================================

1. Runs
=======

Run W7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=5``
in a fresh clone. Its first start, at commit 4407a5b, stopped in the own
checks on a bad case whose expected message held a comma, which ends a make
argument (fixed in ce431c9). The second start, in a new clone of ce431c9 with
an empty build folder, built the frozen layout R6 to the same DEF content as
the development run R6 (SHA-256 compared) and its ECO, and stopped
after 44 minutes in the gate-level reset runs of the ECO netlist, whose
``core_reset`` run passed its 900 s time-out while metal fix runs loaded the
machine. The third start, in the same checkout pulled to bcf7629, found the
frozen layout up to date, ran the ECO stages again because the router's hook
file had gained an option for the views (the ECO's DEF came out with the
content of the development run R6E, SHA-256 compared), wrote the views again, ran every own check and bad case, and
ran the frozen block's sign-off, which ended in SIGNOFF FAIL on one DRC marker (section 3).
The make run then stopped, as it does on a failed sign-off, after 1 h 31 min.

The marker lies on a frozen wire that the ECO had kept, so the ECO now routes
that net again (commit 2f3baa3). In the same checkout, pulled to 2f3baa3,
``make eco handoff`` rebuilt the ECO and the views (run W7E), the own checks
of the ECO ran again, and ``make signoff-eco SIGNOFF_FLAGS=--record`` ran the
ECO's whole sign-off. The runs are listed below.

==== ================================================================ =============================
Run  What                                                             Result
==== ================================================================ =============================
W7   ``make signoff``, clean clone of ce431c9, then at bcf7629        own checks pass; gse FAIL, drc
W7E  ECO with the net rerouted, views and own checks, at 2f3baa3      own checks pass
W7S  ``make signoff-eco`` in the same checkout, ``--record``          SIGNOFF OPEN gse_eco, goals
==== ================================================================ =============================

2. Own Checks
=============

Every own check passed on R6 and on the ECO, and every bad input failed as
expected. The lines of the logs are these.

::

    LAYOUT CHECK PASS                 R6, routed DEF
    SPARE CHECK PASS                  R6: 1,152 spares, reach 43.9 um, 52.60% with spares
    SCAN SHIFT PASS                   R6, 24 chains of 734 and 735 flops
    RESET CHECK PASS
    CELL COUNT PASS
    GATE RANDOM PASS                  R6, seeds 1 to 3
    ECO CHANGES PASS                  other changes 877, 0.77% of the frozen logic cells
    LAYOUT CHECK PASS                 ECO DEF against R6
    SPARE CHECK PASS                  ECO: 1,200 spare and tie cells as in R6
    SCAN SHIFT PASS                   ECO netlist
    GATE RANDOM PASS                  ECO netlist, seeds 1 to 3

3. Sign-off of the Frozen Block R6
==================================

The frozen block's run passed every check but two. Its DRC check found one
marker of rule V0.M1.AUX.3 in the windows that it ran, and the rate goal is
open as in release 1.0.

::

    FAIL  drc          3 of 4 items passed, 3306 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (266.70, 15.79) in gse
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL gse (not signed off): 26 passed; failed: drc; open: goals;
        not applicable: frozen, antenna, rebuilt, levels, faults, record

The marker sits on an M1 wire of net ``_045819_`` over the B pin of
``_121333_`` (OR2x2), from y = 15.741 to 15.813 um at x = 266.697 um. Layout
R5 passed the same check in run W6. The frozen block is not handed off, and
the ECO routes the net again (``eco/reroute_nets.txt``), which leaves an M1
wire from y = 15.777 to 15.795 um on the pin. The figures of the run are given
in section 5.

Later, the frozen layout's own route stage routed that spot again, and the
layout so built, R7, passed the DRC check (run W8, ``runs/w8_r7.rst``).

4. Sign-off of the ECO
======================

The ECO's run (W7S) passed every check but the goals, whose only miss is the
rate goal that the pending list carries. Its DRC check ran on the same 123
windows and judged no marker, and its frozen check found no change of the
ports, pins, pin order, outline or the layers V7 to M9 against R6. Its
equivalence check took the RTL synthesized with the updated views as its
reference and proved every point. It took 57 minutes on 6 jobs.

::

    PASS  frozen       8 of 8 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 1458 s
    PASS  drc          3 of 3 items passed, 3264 s
            note: the deck ran on 123 of the die's 612 windows; --seed draws others
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable:
        antenna, rebuilt, levels, faults, record

``--record`` wrote the figures of both runs to ``runs/signoff.csv``, which
now holds those of R6 and of its ECO.

5. Figures
==========

The main figures of the two runs are given below.

==================================  ==============  ==============
Figure                              W7, R6          W7S, ECO of R6
==================================  ==============  ==============
Setup slack at SS                   +32.7 ps        +22.4 ps
Hold slack at FF                    +13.6 ps        +14.3 ps
Shift setup at SS                   +1,197.3 ps     +1,196.3 ps
Clock pin slew, worst               55.8 ps         42.5 ps
Clock skew                          38.6 ps         37.7 ps
Port skew                           27.5 ps         26.7 ps
IR drop, worst rail                 1.33%           1.35%
Power, workload run                 62.4 mW         62.7 mW
Placed cells                        115,291         115,556
Utilization, routed                 60.3%           60.3%
DRC markers judged                  1               0
Router violations                   0               0
Lines and branches covered          99.8%, 98.7%    99.8%, 98.7%
Mutants killed                      96.7%           96.7%
Sustained rate                      383.2 M/s       383.2 M/s
Cells added, removed, resized       n/a             322, 57, 2,840
Cells moved, nets rerouted          n/a             301, 4,594
==================================  ==============  ==============

The ECO's setup slack is 10.3 ps below R6's, the cost of the updated wire
capacitance and of the replacements, against 11.8 ps for the ECO of R5.
