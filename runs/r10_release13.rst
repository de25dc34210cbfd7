.. ============================================================================
.. r10_release13.rst : layout R10 and release 1.3
.. ============================================================================

==================================================
Run Record: R10 and Release 1.3
==================================================

1. Change
=========

Release 1.3 is a derivative of release 1.2.1 in a smaller outline. Since the
synthesis clock gates of release 1.2 replaced the load multiplexers of 10,156
register bits, the netlist filled only 50.92% of the freeze outline. The new
core holds the same netlist at 52.00%. The RTL, the locked testbench and its
cases, the synthesis script, the constraints and the ECO are those of release
1.2.1. Two changes were made to the flow, in commit 5fbe8e2:

* ``flow/settings.tcl`` sets a core of 6,109 sites by 610 rows (329.886 by
  164.700 um), derived in the specification, section 11.1.
* The clock stage gives the tree builder a list of root cells, BUFx24,
  BUFx12f, BUFx8 and BUFx4f, which it sizes by load, in place of a BUFx24 on
  every clock net.

The frozen layout is R10, and its kit-update ECO is the hand-off layout. The
route stage also writes the guides of its first global route, from which
``make image-congestion`` draws the congestion picture, and ``make
top-model`` times the hand-off models below a test top (section 7).

2. N1: The Outline at 52%
=========================

2.1 Floorplan
-------------

The floorplan script places the SRAMs, pins, straps, taps and spare clusters
from the core's edges, so the smaller core needed no new coordinates. The
floorplan of R10 against that of R9 is given below, from the development
build of commit 5fbe8e2, whose DEFs equal those of the fresh clone (SHA-256
of the frozen and the ECO DEF compared).

=============================  =====================  =====================
Quantity                       R9                     R10
=============================  =====================  =====================
Core                           333.072 x 166.590 um   329.886 x 164.700 um
Die area                       57,664 um2             56,487 um2
Starting utilization           50.92%                 52.00%
Gap left for the query buffer  71.2 um                68.0 um
Band below the heap row        25.7 um                23.9 um
South pin pitch, mean          0.511 um               0.506 um
South pins, x range            n/a                    4.284 to 329.964 um
North pins, x range            n/a                    6.924 to 327.888 um
Spare cells, reach             1,152, 42.9 um         1,152, 41.4 um
Scan chains                    24 of 734 and 735      24 of 734 and 735
=============================  =====================  =====================

The bumps of the specification fall on the same 43.2 um grid in the smaller
die, so ``signoff/gse_bumps.toml`` is unchanged, and ``make bumps-check``
compares it with the routed DEF. The grid's M8 and M9 straps are rebuilt by
the floorplan script over the new core.

2.2 Placement and Global Route
------------------------------

The flow's own figures at placement and at the route stage's first global
route are given below. The router ends with no overflow in both layouts, and
detailed routing ends with 0 violations.

====================================  ============================  ============================
Figure                                R9                            R10
====================================  ============================  ============================
Placement, setup at SS                +8.7 ps                       +14.4 ps
Placement, cell area                  30,477 um2                    30,481 um2
Global route, first routes' overflow  11,861 tracks on 4,542 edges  15,835 tracks on 4,292 edges
Global route, final overflow          0                             0
Tightest area, router's estimate      119% (1.3% of die over 100%)  118% (1.6% of die over 100%)
Wire length                           1,197,420 um                  1,194,200 um
Flow setup at SS after global route   +14.2 ps                      +18.4 ps
====================================  ============================  ============================

The congestion picture (``doc/images/gse_congestion.png``) shows the guide
demand over the free tracks of the worst layer in each gcell. The hot spots
are the heap logic at the two pairs' channels, under the mouths between
levels 4 and 5 and between levels 6 and 7 (x 39 to 49 um and 113 to 124 um,
y 112 to 122 um), and the visited table's logic below banks 0 and 1. The
router's own tightest area, at (111.7, 135.7) um, lies in the channel between
levels 6 and 7. The guide figures by layer of R10, and of R9 from the same
global route on R9's clock-tree database, are given below.

=======  ============  =============  =============  ==============
Layer    R9 over 85%   R10 over 85%   R9 over 100%   R10 over 100%
=======  ============  =============  =============  ==============
M2       82            154            6              5
M3       928           1,113          35             60
M4       628           978            25             35
M5       305           395            4              12
M6       1,302         1,556          10             20
M7       645           868            9              11
=======  ============  =============  =============  ==============

The gcells over 100% are at most 0.035% of the 173,456 gcells on any layer,
and the router cleared them all.

3. N2: Clock Roots Below the Gates
==================================

3.1 Cause and Fix
-----------------

``clock_tree_synthesis -root_buf`` was given BUFx24 alone, so every clock net
got a BUFx24 root, the net of each synthesis gate included. Each gate is an
ICGx1 that clocks at most six registers. The BUFx24's input loaded the gate's
output to about 40 ps of slew at SS, and its own leakage and switching were
paid 1,805 times. Given a list of root cells, the tree builder sizes each
root by its load. On R9's placement the list down to BUFx4f gave a skew of
26.3 ps on ``clk_core``, against 39.1 ps with BUFx2 and 34.0 ps with BUFx3 at
the end of the list (tree builder's report), so BUFx4f is the smallest.

3.2 Cells Below the Gates
-------------------------

The cells that each gate drives are counted by ``scripts/clock_pins.tcl`` on
the routed DEFs of the frozen layouts (run of 1.2.1 and of the development
build of 5fbe8e2).

=====================  ===================  ===================
Master below a gate    R9, synthesis gates  R10, synthesis gates
=====================  ===================  ===================
BUFx24_ASAP7_75t_SL    1,778                2
BUFx12f_ASAP7_75t_SL   23                   0
BUFx8_ASAP7_75t_SL     1                    4
BUFx4f_ASAP7_75t_SL    7                    1,799
=====================  ===================  ===================

The 131 gates of the RTL drove 117 BUFx24 and 14 BUFx12f roots in R9, and
drive 108 BUFx4f, 21 BUFx8, 1 BUFx12f and 1 BUFx24 in R10. The most
registers behind one synthesis gate stay 6, and the farthest register from its
gate is 112.5 um away (``clockgate$_816``, 120.3 um in R9).

3.3 Tree
--------

The tree builder's report and the flow's skew report are given below.

==========================================  ==================  ==================
Figure                                      R9                  R10
==========================================  ==================  ==================
``clk_core`` latency at SS, estimated       277.9 to 307.2 ps   270.1 to 294.8 ps
``clk_core`` skew, tree builder             29.3 ps             24.7 ps
``clk_cfg`` latency at SS, estimated        173.5 to 182.8 ps   161.3 to 174.9 ps
``clk_cfg`` skew, tree builder              9.3 ps              13.6 ps
Largest slew at a register, estimated       22.2 ps             26.4 ps
Clock buffers of ``clk_core``               2,923               2,905
Cell area after the clock stage             32,468 um2          31,792 um2
==========================================  ==================  ==================

@N2_SIGNOFF@

4. Timing Against Release 1.2.1
===============================

@TIMING@

5. ECO and Metal Fix
====================

@ECO@

6. N4: DRC Draws
================

@DRAWS@

7. N5: Timing Models at a Test Top
==================================

@TOPMODEL@

8. N3: Release-Bar Runs
=======================

@RELEASE@

9. Runs
=======

@RUNS@

10. Not Run or Open
===================

@OPEN@
