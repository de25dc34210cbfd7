.. ============================================================================
.. w6_make_signoff.rst : whole sign-off and release runs of 1.0
.. ============================================================================

=====================================================
Run Record: W6, Whole Sign-off and the Release Runs
=====================================================

1. Runs
=======

Run W6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6``
from a clean checkout of commit 7dde52c, in a fresh clone with an empty build
folder. It rebuilt the frozen layout R5 (RTL 442c67f) to GDS, ran the
project's own checks on it, applied the kit update and the ECO, wrote the
hand-off views, ran the own checks on the ECO, and then the whole sign-off of
both configurations, one after the other. It ended with exit 0 after 2 h 9 min
42 s. The release runs followed in the same checkout, each with its own
output folder. The runs are listed below.

==== ================================================================ =============================
Run  What                                                             Result
==== ================================================================ =============================
W6   ``make signoff`` from a clean checkout of 7dde52c, ``--record``  SIGNOFF OPEN on both, goals
V1   ``signoff run signoff/gse.toml --release``                       SIGNOFF FAIL, goals
V2   ``signoff run signoff/gse_eco.toml --release``                   SIGNOFF FAIL, goals
==== ================================================================ =============================

2. Own Checks
=============

Every own check passed on both layouts, and every bad input failed as
expected. The lines of the log are these.

::

    LAYOUT CHECK PASS                 R5, routed DEF
    SCAN SHIFT PASS                   R5, 24 chains of 734 and 735 flops
    RESET CHECK PASS
    CELL COUNT PASS                   SLVT 15,682 of 110,508 standard cells (14.2%)
    GATE RANDOM PASS                  R5, seeds 1 to 3
    ECO CHANGES PASS                  other changes 2,949, 2.67% of the frozen logic cells
    LAYOUT CHECK PASS                 ECO DEF against R5
    SCAN SHIFT PASS                   ECO netlist
    CELL COUNT PASS                   SLVT 13,434 of 111,781 standard cells (12.0%)
    GATE RANDOM PASS                  ECO netlist, seeds 1 to 3
    scan_shift, reset_check, cell_count_slvt, cell_count_unparsed, gate_random,
    m011, mutant_equal, eco_changes, layout_frozen, handoff_banned, banned_case,
    banned_frozen, rc_unscaled_rules, rc_unscaled_layer_rc: failed as expected

The frozen layout and the ECO came out with the same cell counts and slacks
as runs W5 and X3, and ``--record`` left ``runs/signoff.csv`` unchanged.
The hand-off views were written from the ECO database, and the two SDC views
hold numbers in place of the port budget helper (commit 7dde52c).

3. Sign-off
===========

Both runs ended with SIGNOFF OPEN, with the rate goal as their only miss.
The frozen run took about 49 minutes and the ECO run about 48, on 6 jobs.

::

    SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable:
        antenna, rebuilt, levels, faults, record
        fail bench_mcand_per_s: 383.2 (at least 400)

The main figures of the two runs are given below.

==================================  ==============  ==============
Figure                              W6, R5          W6, ECO of R5
==================================  ==============  ==============
Setup slack at SS                   +22.6 ps        +10.8 ps
Hold slack at FF                    +8.0 ps         +9.0 ps
Shift setup at SS                   +1,201.9 ps     +1,201.4 ps
Clock pin slew, worst               58.4 ps         51.7 ps
Clock skew                          25.6 ps         26.2 ps
Port skew                           18.2 ps         18.8 ps
IR drop, worst rail                 1.50%           1.53%
Power, workload run                 62.2 mW         62.5 mW
Placed cells                        110,508         111,781
Utilization, routed                 59.4%           59.6%
DRC markers judged                  0               0
Router violations                   0               0
Lines and branches covered          99.8%, 98.7%    99.8%, 98.7%
Mutants killed                      96.7%           96.7%
Sustained rate                      383.2 M/s       383.2 M/s
==================================  ==============  ==============

4. Release Runs
===============

``signoff run --release`` allows nothing open. On the frozen block (V1) every
check passed but the goals, and the rate goal, which the pending list carries
in the ordinary runs, failed. The record check compared the figures with
``runs/signoff.csv`` and passed. V1 took about 45 minutes and ended with exit 1.

::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_mcand_per_s: 383.2 (at least 400) [open: 383.2 M/s in the workload run ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gse (not signed off): 28 passed; failed: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults

On the ECO (V2) every check passed but the goals, the [frozen] checks
included, and the rate goal failed in the same way. Its record check passed
too. V2 took about 55 minutes and ended with exit 1.

::

    FAIL  goals        1 of 2 items passed, 0 s
            fail bench_mcand_per_s: 383.2 (at least 400) [open: the ECO keeps the frozen RTL ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gse_eco (not signed off): 29 passed; failed: goals; not applicable:
        antenna, rebuilt, levels, faults

Release 1.0 is therefore not signed off. It is handed off with the rate goal
open and listed, at 383.2 M/s against 400.

5. Later Commits
================

The commits after 7dde52c change the testbench, the project's own checks and
the documents, not the RTL, the constraints or the layout scripts. They add
the crowded-table runs of the testbench, which pass on the frozen RTL, the
guard proof of mutant 101 and the unit-bench kill of mutant 97 to
``make signoff``'s own checks, and the records of the arrival check. Those
checks were run on their own at commit 2d4934f (``make check-mutants-proof
check-bad-mutant-proof check-mutants-killed``, all passed), not in a second
whole ``make signoff``. CI (``.ci/run`` in a fresh clone with an empty HOME)
passed at 54def9a in 15 min 4 s (run C5) and at 3d436c5 in 15 min 45 s (run
C6), each beside a release run.

6. Not Run
==========

No whole ``make signoff`` was run on the last commit. The release runs were
made once each, on the W6 checkout at 7dde52c.
