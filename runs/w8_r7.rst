.. ============================================================================
.. w8_r7.rst : frozen layout R7, its ECO, the metal fixes and their sign-off
.. ============================================================================

====================================================================
Run Record: W8, Layout R7, its ECO, the Metal Fixes and Release Runs
====================================================================

1. Runs
=======

Layout R6 failed sign-off's DRC check on one marker (run W7, section 3 of
its record). Its route stage now routes the net of that marker once more
after detailed routing, together with every signal net that has a pin on a
cell within a 5 by 2.7 um window around it (``flow/reroute_nets.txt``, 130
nets), and stops if the router's report of that second pass is not empty.
The layout so built is R7. Its placement, clock tree, cells and repairs are
those of R6, since every stage before routing has the same inputs, and its
DEF differs from R6's only in the wires of those 130 nets. The ECO no longer
routes any frozen net again (``eco/reroute_nets.txt`` is empty).

The runs below were made in the checkout of run W7, a clone of ce431c9 with
its own build folder, pulled to commit 148f806, with ``THREADS=8``. Every
stage before routing was found up to date by its content stamp, and the
routed DEF came out with the content of the same stage in the development
checkout (SHA-256 compared). The targets of ``make signoff`` were run one by
one, so that the own checks could run beside the frozen block's sign-off:

==== ======================================================================= ===================================
Run  Command                                                                 Result
==== ======================================================================= ===================================
W8   ``make finish``, then ``make signoff-frozen SIGNOFF_FLAGS=--record``    SIGNOFF OPEN gse, goals
W8C  ``make signoff-checks`` beside W8: own checks of R7, the ECO (W8E),     every check and bad input as meant
     the views, own checks of the ECO
W8S  ``make signoff-eco SIGNOFF_FLAGS=--record``                             SIGNOFF OPEN gse_eco, goals
M4   ``make meco-patches``: patches A and B, the bad patch, patch A's RTL    exit 0, every check as meant
     proof
M4S  ``signoff run signoff/gse_meco.toml -D patch=B -j 6 --record``          SIGNOFF OPEN gse_meco, goals
V3   ``signoff run signoff/gse.toml --release -j 4``, beside M4S             stopped by a memory guard at 44.7 GB
V4   ``signoff run signoff/gse_eco.toml --release -j 6``, alone              SIGNOFF FAIL, goals only
V5   ``signoff run signoff/gse.toml --release -j 6``, alone                  SIGNOFF FAIL, goals only
V6   ``signoff run signoff/gse_meco.toml -D patch=B --release -j 6``         SIGNOFF FAIL, goals only
==== ======================================================================= ===================================

2. Frozen Layout R7
===================

The second routing pass left no violation, and the router reported none on
the whole layout. The frozen block's sign-off ended as below, after 41
minutes on 6 jobs. The DRC check ran on the same 123 windows as in W7,
including the one that held the marker, and judged none.

::

    PASS  drc          3 of 3 items passed, 2280 s
            note: the deck ran on 123 of the die's 612 windows; --seed draws others
            note: 54652 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  goals        1 of 2 items passed, 0 s
            fail bench_mcand_per_s: 383.2 (at least 400) [open: ...]
    SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record

The own checks of W8C passed on R7 with the figures of R6: layout check
(115,291 cells, 24 chains of 734 and 735 flops, 52.36% at the floorplan,
16.28% SLVT), spare check (1,152 spares, 1.01%, reach 43.9 um, control-unit
median 11.6 um, 52.60% with the spares), scan shift, reset check, cell count
and the gate-level random-start runs, and each bad input failed as meant.

3. ECO of R7 and Views
======================

The ECO replaced the banned instances as before and changed 874 other logic
cells, 0.77% of R7's 114,091 (877 for the ECO of R6). ``scripts/eco_changes.py``
gave the lines below; the spare check found all 1,200 spare and tie cells as
in R7, and the layout, scan, cell-count and gate-level checks of the ECO
passed.

::

    frozen logic cells                   114091
    ECO logic cells                      114356
    spare and spare tie cells              1200     1200  (not counted, must not change)
    banned replacements                    2410
    other changes                           874  0.77% of the frozen logic cells
    ECO CHANGES PASS

The views session read the worst slacks below; the ECO's sign-off (W8S)
read +19.6 ps of setup at SS and +14.3 ps of hold at FF.

::

    handoff ss with port drivers setup 19.5 ps hold 35.3 ps
    handoff ff with port drivers setup 291.5 ps hold 14.3 ps

The ECO's sign-off ended as below, after 43 minutes on 6 jobs.

::

    PASS  frozen       8 of 8 items passed, 286 s
    PASS  equiv        6 of 6 items passed, 490 s
    PASS  drc          3 of 3 items passed, 2435 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not
        applicable: antenna, rebuilt, levels, faults, record

4. Figures
==========

The main figures of the sign-off runs are given below, beside those of R6
and its ECO (run W7).

==================================  ============  ============  ==============  ==============
Figure                              W7, R6        W8, R7        W7S, ECO of R6  W8S, ECO of R7
==================================  ============  ============  ==============  ==============
Sign-off                            FAIL, drc     OPEN, goals   OPEN, goals     OPEN, goals
DRC markers judged                  1             0             0               0
Setup slack at SS                   +32.7 ps      +32.7 ps      +22.4 ps        +19.6 ps
Hold slack at FF                    +13.6 ps      +13.6 ps      +14.3 ps        +14.3 ps
Shift setup at SS                   +1,197.3 ps   +1,197.3 ps   +1,196.3 ps     +1,196.3 ps
Clock pin slew, worst               55.8 ps       55.8 ps       42.5 ps         41.9 ps
Clock skew, port skew               38.6, 27.5    38.6, 27.5    37.7, 26.7      37.4, 26.5
IR drop, worst rail                 1.33%         1.33%         1.35%           1.35%
Power, workload run                 62.4 mW       62.4 mW       62.7 mW         62.7 mW
Placed cells                        115,291       115,291       115,556         115,556
Wire length                         1,051.1 mm    1,051.1 mm    1,055.1 mm      1,055.0 mm
Cells added, removed, resized       n/a           n/a           322, 57, 2,840  322, 57, 2,840
Cells moved, nets rerouted          n/a           n/a           301, 4,594      297, 4,492
Sustained rate                      383.2 M/s     383.2 M/s     383.2 M/s       383.2 M/s
==================================  ============  ============  ==============  ==============

``--record`` wrote the figures of W8 and W8S to ``runs/signoff.csv`` in
place of those of W7 and W7S.

5. Metal Fixes
==============

Run M4 ran the whole metal-fix target, ``make meco-patches``, to its end
(exit 0, 30 minutes) on the ECO of R7. Both patches took the same spares as
in runs M1 and M2, every proof and bench test passed, and the bad patch
stopped at the spare map naming the same 649 missing spares. Patch A's
proof against the patched RTL ended EQUIVALENT (exit 0).

=============================  ==========================  ==========================
Figure                         M4, patch A                 M4, patch B
=============================  ==========================  ==========================
Spares used                    3 INVx1, 4 NAND2x1          6 AO22x1, 1 DFFHQNx1,
                                                           3 INVx1, 10 NAND2x1,
                                                           7 NOR2x1
Nets touched                   14                          68
Nets rerouted beside them      1,474                       4,694
Cells changed                  0 of 248,382                0 of 248,382
Layers of changed wiring       M1 to M7                    M1 to M7
Router violations              0                           0
Netlist against synthesis      EQUIVALENT, exit 0          EQUIVALENT, exit 0
Bench test on the netlist      ``revision`` pass           ``write_ignored`` pass
Spare, layout, change report   pass                        pass
Setup at SS, func and shift    +19.6 ps, +1,196.3 ps       +19.6 ps, +1,196.3 ps
Hold at FF, func and shift     +14.3 ps, +14.3 ps          +14.3 ps, +14.3 ps
=============================  ==========================  ==========================

Sign-off's equivalence check of patch A, run on its own (``signoff run
signoff/gse_meco.toml -D patch=A --only equiv``), passed its 6 items against
the patched synthesis. The timing is sign-off's slack check (``make meco-timing``, all 36 items
passed). Before the fix the ECO read +19.6 ps and +14.3 ps (W8S), so
neither fix lies on a critical path. The router rerouted more neighbouring
nets than in M1 and M2 (177 and 1,768), all on M1 to M7; the frozen check of
M4S judges the layers that must not change.

6. Sign-off of Patch B
======================

Run M4S was ``signoff run signoff/gse_meco.toml -D patch=B -j 6 --record``
in the same checkout, with run V3 and the RTL proof of patch B beside it
for its first 25 minutes. Every
check passed but the goals, whose only miss is the rate goal that the
pending list carries, and ``--record`` wrote the first ``gse_meco`` row of
``runs/signoff.csv``. It took 54 minutes.

::

    PASS  frozen       9 of 9 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 455 s
    PASS  drc          3 of 3 items passed, 2963 s
            note: the deck ran on 123 of the die's 612 windows; --seed draws others
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not
        applicable: antenna, rebuilt, levels, faults, record

The frozen check held the base layers, ports, pins, pin order, outline and
the layers V7, M8, V8 and M9 with no change, and found no cell added,
removed, resized or moved. The timing of patch B before and after the fix is
given below, from the ECO's sign-off (W8S) and from M4S, in ps.

==========================  ==============  ==============
Figure                      Before, W8S     After, M4S
==========================  ==============  ==============
Setup, func, SS             +19.6           +19.6
Hold, func, FF              +14.3           +14.3
Setup, shift, SS            +1,196.3        +1,196.3
Clock pin slew, worst       41.9            41.9
IR drop, worst rail         1.35%           1.36%
Power, workload run         62.7 mW         62.7 mW
Cells added, moved          n/a             0, 0
Nets rerouted               n/a             4,762
Branches covered            98.7%           98.9%
==========================  ==============  ==============

7. Release Runs
===============

Run V3 was started beside M4S with four jobs and stopped by a memory guard
when the machine's used memory reached 44.7 GB, after its bench check. Runs
V4 to V6 ran one after the other, each alone with six jobs, in the same
checkout with the ``--record`` rows of W8, W8S and M4S. Under the release
bars an open item fails, so each run ends in SIGNOFF FAIL on the rate goal,
which the pending list carries; no other check failed where a line is given
below.

Run V4, ``gse_eco``::

    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL gse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Run V5, ``gse``::

    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL gse (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Run V6, ``gse_meco``::

    FAIL  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL gse_meco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

8. Not Run and Open
===================

``make signoff`` was not run as one command on commit 148f806: its targets
were run one by one in the same checkout, the own checks beside the frozen
block's sign-off. The proof of patch B's netlist against the patched RTL
(``make PATCH=B meco-equivalence-rtl``) was run again on the ECO of R7 after
M4 and ended INCONCLUSIVE (exit 2), with 547 registers left without a
partner, as it did on the ECO of R6; it stays open. A first start of that
proof beside M4S and V3 was stopped to relieve memory. Patch B's proofs
against the patched synthesis and sign-off's equivalence check passed.
