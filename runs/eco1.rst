.. ============================================================================
.. eco1.rst : first kit-update ECO on the frozen layout
.. ============================================================================

================================
Run Record: X1, Kit-Update ECO
================================

1. Run
======

Run X1 took the frozen routed layout R4 (RTL 24ee5f6) and the updated views
of ``make kit-update`` at commit 2c0731b, and ran the ECO stages at commit
946d24f with four threads:

::

    make THREADS=4 FROZEN_DIR=<flow folder of R4> eco-replace eco-repair eco-route eco-finish
    make THREADS=4 FROZEN_DIR=<flow folder of R4> eco-baseline eco-changes check-eco check-bad-eco-changes
    signoff run signoff/gse_eco.toml --only slack,electrical,frozen -j 4 \
        -D frozen=<flow folder of R4>/final --out build/signoff/eco_quick

The stages were run twice from the same inputs, and the replaced, repaired
and routed databases, the final DEF and the netlist were identical in both
runs. The sign-off figures below are those of the first run's layout.

A fresh clone of commit e54dadb, merged with commit f3213b6 of the kit
update, was then built with ``make THREADS=4 eco`` from an empty build
folder. It ran synthesis, the flow to the routed layout, the kit update, the
ECO stages, the change count, the layout check and the bad inputs in 8
minutes 20 seconds, and exited with status 0. Its routed DEF of the frozen
layout was identical to that of R4, and its ECO database, final DEF and
netlist were identical to those of X1.

2. Banned Cells
===============

The frozen layout holds 1,923 instances of banned masters, replaced as the
table below shows.

=============  ====  ====  ====  ================================
Master         R     L     SL    Replaced by
=============  ====  ====  ====  ================================
AOI211x1       21    6     21    AND2x2 and NOR3x1, same Vt
AOI221x1       1     4     7     AO22x1 and NOR2x1, same Vt
INVx1          n/a   n/a   1863  INVx1 (LVT) in place
=============  ====  ====  ====  ================================

The replacement stage split 60 cells into 120, touched 342 nets and swapped
1,863 inverters in place, whose wires stayed. After the ECO neither
``scripts/eco_changes.py`` nor the update's banned-cell count finds a
banned master in the final DEF.

3. Timing Before and After the Capacitance Change
=================================================

The frozen layout was extracted by the router with the kit's rules and then
with the scaled rules, each time with the kit's cell views, so that only the
wire capacitance differs (``make eco-baseline``). The figures are in ps.

=========================  ==========  ==========
Figure                     Kit rules   Scaled
=========================  ==========  ==========
Setup WNS, SS              +6.4        -7.4
Setup TNS, SS              0           -29.0
Hold WNS, FF               +6.9        +10.0
Slew, capacitance misses   0           0
=========================  ==========  ==========

The router's extraction reads setup 13 ps below sign-off's on R4 (+6.4
against +19.4), so these are the router's figures and not sign-off's.

4. Repair Rounds
================

The repair stage loads the updated views at SS and FF and the scaled layer
RC, then repairs slew, capacitance and fanout, setup with a 10 ps margin and
hold with a 20 ps margin, in rounds of up to three that end once both slacks
are met. Setup and hold below are in ps, on global-route estimates up to the
round and on extracted wires after routing.

===========================  =========  ========  ========  ==================
Step                         Setup SS   TNS       Hold FF   Cells changed
===========================  =========  ========  ========  ==================
Banned cells replaced        -63.0      -1941.3   +19.1     2,043
Round 1 repaired             +20.9      0         +19.8     1,140 in the round
Routed, router's extraction  +8.8       0         +9.9
Sign-off                     +24.8      0         +9.6
===========================  =========  ========  ========  ==================

One round sufficed. Design repair resized 6 cells and added 2 buffers. Setup
repair resized 808 cells (170 up, 64 down and 574 threshold swaps) and
swapped pins on 9, and the hold steps resized 150 cells and added 170 hold
buffers. The cells changed by the round were legalized with every other cell
locked, and 3,695 nets lost their wires and were routed again with no
violation left. The incremental global route left an overflow of 58 after
its first pass and reported none after rerouting around it. The kit's
technology LEF has no antenna rules, and ``check_antennas`` found no
violation. The router's area report gives 32,595 um2 of cells and SRAMs,
against 32,571 um2 for the frozen layout.

The router's default setup repair in an earlier trial of the same stage
resized 15,962 cells across the die (8,543 of them threshold swaps) and
rebuilt 30 cones of logic. The repair now runs with the hook of the ECO,
which restricts it to failing paths and to the cells that it changes.

Sign-off gave, on the final DEF and GDS:

::

    PASS  frozen       8 of 8 items passed, 192 s
    PASS  electrical   13 of 13 items passed, 630 s
    PASS  slack        36 of 36 items passed, 632 s
    figures: period_ns=1.25 setup_slack_ns=0.02481 hold_slack_ns=0.009643
    SIGNOFF PARTIAL gse_eco (not signed off): 3 passed

The worst setup path is the one of R4, from ``u_heap.compare_q[71]`` to the
``ce_in`` pin of the level 4 heap SRAM. The worst slew is 258 ps against
320 ps, on a hold buffer input at SS.

5. Changed Instances
====================

Changed logic cells were counted by ``make eco-changes`` as the
specification's section on the kit update defines them. The counts are
given below.

=========================  ===================  ===============
Change                     Banned replacements  Other changes
=========================  ===================  ===============
Removed                    60                   0
Resized or swapped         1,863                843
Added                      120                  172
Moved                      0                    63
Total                      2,043                1,078
=========================  ===================  ===============

The 1,078 other changes are 0.99% of the frozen layout's 108,549 logic
cells, under the 5% of the requirements. The 7,490 tap cells are unchanged.
The 63 moved cells each moved one or two sites along their rows while the
setup and hold repairs made room for a resized or added neighbour. The list
of changed instances is ``build/eco/final/changed_instances.txt``.

Sign-off's frozen check counts 292 cells added, 60 removed, 2,706 resized
and 214 moved, with 5,883 nets rerouted. Its moved count also holds cells
that were resized and moved, which the project's count takes once.

The layout check on the ECO DEF passed, with the 14 SRAMs at their frozen
places and orientations, 645 south pins in order, 24 chains of 712 to 713
flops, 108,781 cells and an SLVT share of 11.5%.

In the clean-checkout build, the equivalence tool proved the ECO netlist
equal to the RTL with ``make eco-equivalence`` in 51 s, with ``scan_en`` held
at 0 and the 137,991 fill, decap and tap cells left out. The project's own
checks were then run on the ECO netlist, with the results below.

==================  =======================================================  ==========
Check               Result                                                   Wall time
==================  =======================================================  ==========
``check-scan``      SCAN SHIFT PASS, 24 chains of 712 to 713 flops           5 s
``check-cells``     CELL COUNT PASS, SLVT 12,464 of 108,781 cells (11.5%)    6 s
``check-gate``      GATE RANDOM PASS, the three reset tests from random      9 min 48 s
                    starts
==================  =======================================================  ==========

6. Run Time
===========

The stages of the second run took the times below, at four threads.

====================================  =========
Stage                                 Wall time
====================================  =========
Replacement (``eco-replace``)         2 s
Repair (``eco-repair``)               21 s
Routing and fill (``eco-route``)      91 s
Views at SS and FF, and GDS           51 s
Timing of the frozen layout           13 s
Layout check (``check-eco``)          3 min 54 s
Sign-off slack, electrical, frozen    10 min 32 s
====================================  =========

7. Not Run
==========

The whole sign-off of ``signoff/gse_eco.toml`` was not run, so its DRC, LVS,
equivalence, gate-level simulation, power, IR drop, placement, routing and
clock checks on the ECO layout are open, and no sign-off followed the build
from a clean checkout. The four-state reset check runs on the RTL, which the
ECO leaves as it is, and was not run again. The update's views at commit
f3213b6 were identical to those that X1 used, and the ECO must be run again
if they change. The frozen check holds the grid on V7 to M9 only, since the
M1, M2 and M5 straps share their layers with signal wires.
