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
Static IR drop, worst rail     1.75% (12.2 mV), W11   1.86% (13.0 mV), W12
Static IR drop, ECO            1.77% (12.4 mV), W11S  1.88% (13.2 mV), W12S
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
output to about 40 ps of slew at SS (estimated on R9's clock-tree database),
and its own leakage and switching were paid 1,805 times. With the root taken
out and the registers on the gate itself, the same estimate read 75 to 98 ps
at the registers of the first ten gates, so every gate keeps a root. Given a
list of root cells, the tree builder sizes each root by its load. On R9's placement the list down to BUFx4f gave a skew of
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

The tree builder's report at the clock stage is given below.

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

Sign-off's figures of the frozen layouts, runs W11 (R9) and W12 (R10), are
given below. Clock pin slew is the clocks check's worst register pin at TT,
from its timing table (``scripts/clock_pin_table.py``), and the power is that
of the workload run at TT.

======================================  ============  ============
Figure                                  R9, W11       R10, W12
======================================  ============  ============
Worst register clock pin, TT            17.3 ps       25.8 ps
Worst SRAM clock pin, TT                57.7 ps       53.0 ps
Register clock pins over 60 ps          0 of 17,627   0 of 17,627
Clock latency, SS (``clock_latency``)   271.8 ps      263.4 ps
Clock skew (``clock_skew``)             58.7 ps       62.3 ps
Port skew (``port_skew``)               43.3 ps       50.3 ps
Clock power                             8.57 mW       6.34 mW
Leakage power                           0.453 mW      0.295 mW
Standard-cell power                     17.33 mW      15.08 mW
======================================  ============  ============

The worst register clock pin is now a synthesis gate's net, six registers on
one BUFx4f (``clknet_0__020076_``), at 25.8 ps. On the hand-off layout, with
the ECO's 10% more wire capacitance, the worst is 27.6 ps (run W12S), far
from the 60 ps limit.

3.4 Power by Kind and Unit
--------------------------

``make power-breakdown`` splits the standard-cell power of the hand-off
layout's workload run at TT by kind and unit, run PW3 for release 1.2.1
(W11S) and PW4 for release 1.3 (W12S). The full report of PW4 is
``runs/pw4_power_breakdown.rst``. The rows by kind are given below in mW.

==========================  ==========  ==========  =======
Kind                        1.2.1, PW3  1.3, PW4    Change
==========================  ==========  ==========  =======
Clock tree above the gates  3.682       3.522       -0.160
Clock tree below the gates  3.814       2.040       -1.774
Clock gates                 0.828       0.733       -0.095
Register clock pins         2.795       2.800       +0.005
Register data               1.200       1.210       +0.010
Combinational logic         4.805       4.746       -0.059
Leakage, RVT                0.011       0.011       0.000
Leakage, LVT                0.022       0.020       -0.002
Leakage, SLVT               0.418       0.259       -0.159
Standard cells              17.574      15.341      -2.233
==========================  ==========  ==========  =======

The tree below the gates takes 1.77 mW less, since 1,799 of the 1,805
synthesis gates now drive a BUFx4f root, where 1,778 drove a BUFx24 in R9. The gates drive these
lighter inputs, which saves 0.10 mW, and the tree above them 0.16 mW. The
leakage of the tree below the gates falls from 0.316 to 0.109 mW. The
block's SLVT cells rise from 17,906 to 26,727, since the repairs of R10 chose
SLVT more often, and the logic's leakage from 0.103 to 0.146 mW, so the
block's SLVT leakage falls by 0.159 mW in all. Register and logic power are
within 0.06 mW of release 1.2.1, as the RTL and the workload are the same.
The rows by unit are given below in mW.

===================  ==========  ==========  =======
Unit                 1.2.1, PW3  1.3, PW4    Change
===================  ==========  ==========  =======
u_distance           3.875       3.780       -0.095
u_heap               3.334       2.940       -0.394
u_staging            2.884       2.683       -0.201
u_fetch              1.903       1.445       -0.458
u_nbr_list           1.568       1.190       -0.378
u_ctrl               1.209       1.008       -0.201
u_visited            1.094       0.805       -0.289
u_id_fifo            0.643       0.516       -0.127
u_results            0.642       0.611       -0.031
u_csr                0.209       0.180       -0.029
u_query              0.139       0.141       +0.002
Other                0.074       0.042       -0.032
Total                17.574      15.341      -2.233
===================  ==========  ==========  =======

Most of each unit's change is its share of the tree below the gates: 0.40 mW
in the heap, 0.37 mW in the fetch unit and 0.31 mW in the list unit.


4. Timing Against Release 1.2.1
===============================

4.1 Frozen Layout
-----------------

Sign-off reads +38.0 ps of setup at SS and +12.8 ps of hold at FF on R10
(run W12), against +32.0 and +12.1 ps on R9 (run W11). The five worst
endpoints of each are given below from sign-off's timing tables
(``scripts/worst_endpoints.py``), with the same endpoint's slack in W11.

======  ======  ======  ==========  ====================================================================================
Check   W12     W11     Unit        Start and end
======  ======  ======  ==========  ====================================================================================
setup   38.0    40.4    u_ctrl      ``u_ctrl.best_key[2]`` to ``u_ctrl.layer[0]/D``
setup   44.9    38.8    u_ctrl      ``u_ctrl.best_key[2]`` to ``u_ctrl.layer[1]/D``
setup   44.9    40.6    u_distance  ``u_array0.operand_vector[5][0]`` to ``u_array0.product[5][16]/D``
setup   48.0    78.3    u_results   ``res_ready`` to ``u_results.res_data[15]/D``
setup   48.1    81.2    u_distance  ``u_array0.operand_vector[8][0]`` to ``u_array0.product[8][16]/D``
hold    12.8    31.3    u_ctrl      ``u_heap.stage_word_q[2578]`` to ``u_ctrl.ring_id[22][7]/SI``
hold    13.9    28.2    u_ctrl      ``u_heap.stage_word_q[1011]`` to ``u_ctrl.ring_id[21][8]/SI``
hold    14.2    27.9    u_distance  ``u_results.limit_mask[2]`` to ``u_array0.operand_vector[7][7]/SI``
hold    14.2    39.7    u_nbr_list  ``u_staging.buffer_data[1][31]`` to ``u_nbr_list.hold_data[1][32]/SI``
hold    16.5    27.4    u_id_fifo   ``g_entry[82].stored[30]`` to ``g_entry[122].stored[5]/SI``
======  ======  ======  ==========  ====================================================================================

The setup paths were split into clock, cell and wire delay at SS on both
layouts with sign-off's parasitics (``scripts/path_breakdown.tcl`` and
``scripts/path_breakdown.py``). That session reads each slack 5 to 6 ps below
sign-off, but the same on both layouts, so the differences below hold. Times
are in ps, R10 less R9. Clock is the change of the capture latency less the
launch latency, with the reconvergence credit, so a positive figure gives
slack, and Launch is the change of the launch latency alone. Cells and wires
are the change of the data path's delay, so a positive figure costs slack.

========================================  =======  ======  ========  ======  =====  =======
Path                                      Slack    Clock   Launch    Cells   Wires  Library
========================================  =======  ======  ========  ======  =====  =======
``best_key[2]`` to ``layer[0]``           -2.5     +19.8   -11.0     +21.2   +2.4   +1.3
``best_key[2]`` to ``layer[1]``           +6.1     +19.6   -11.0     +11.1   +2.2   -0.2
``operand_vector[5][0]`` to ``product``   +4.6     +1.6    -5.8      -4.7    +0.8   -0.9
``res_ready`` to ``res_data[15]``         -29.2    +1.6    -9.2      +38.0   +4.0   +11.2
``operand_vector[8][0]`` to ``product``   -33.9    -3.5    -18.4     +32.5   +0.6   +2.7
========================================  =======  ======  ========  ======  =====  =======

Three of the five paths give up slack against R9, and in each the cause is
cells: the data path that the repairs built is 21 to 38 ps slower, while the
wires change by at most 4 ps. The clock arrives 5.8 to 18.4 ps earlier at the
launch, which follows from the lighter roots below the gates (section 3.3),
and gives back up to 20 ps of slack on the ``u_ctrl`` paths. On ``res_ready`` the budget's reference
register is clocked 9.2 ps earlier, and a slower data path takes the
rest. The worst path of R9, ``u_heap.stage_size_q[5]`` to
``u_heap.stage_word_q[50]``, is no longer among the five.

The hold endpoints are scan inputs, whose predecessor on the chain is the
nearest flop in the stitching order. The chains are stitched again from the
new placement, so the same endpoint has another predecessor in R9, and no
path with both ends the same exists there. The worst hold of R9 was +12.1 ps
on ``u_distance.u_array0.operand_query[15][6]/SI``, also a scan input.

4.2 Hand-off Layout
-------------------

Sign-off reads +36.9 ps of setup at SS and +13.6 ps of hold at FF on the ECO
of R10 (run W12S), against +37.8 and +12.5 ps on the ECO of R9 (run W11S).
The five worst endpoints are given below, with the same endpoint's slack in
W11S.

======  ======  ======  ==========  ====================================================================================
Check   W12S    W11S    Unit        Start and end
======  ======  ======  ==========  ====================================================================================
setup   36.9    41.4    u_distance  ``u_array1.product[8][1]`` to ``u_array1.group_sum[2][18]/D``
setup   37.5    88.6    u_distance  ``u_array0.product[13][1]`` to ``u_array0.group_sum[3][18]/D``
setup   38.3    42.2    u_distance  ``u_array1.operand_vector[11][0]`` to ``u_array1.product[11][16]/D``
setup   40.7    40.8    u_distance  ``u_array0.group_sum[0][1]`` to ``u_array0.partial_sum[20]/D``
setup   40.9    43.2    u_distance  ``u_array1.product[6][2]`` to ``u_array1.group_sum[1][18]/D``
hold    13.6    31.5    u_ctrl      ``u_heap.stage_word_q[2578]`` to ``u_ctrl.ring_id[22][7]/SI``
hold    14.7    28.4    u_ctrl      ``u_heap.stage_word_q[1011]`` to ``u_ctrl.ring_id[21][8]/SI``
hold    14.9    27.9    u_distance  ``u_results.limit_mask[2]`` to ``u_array0.operand_vector[7][7]/SI``
hold    15.1    41.0    u_nbr_list  ``u_staging.buffer_data[1][31]`` to ``u_nbr_list.hold_data[1][32]/SI``
hold    17.0    27.7    u_id_fifo   ``g_entry[82].stored[30]`` to ``g_entry[122].stored[5]/SI``
======  ======  ======  ==========  ====================================================================================

The breakdown of the same start and end on both ECO layouts is given below,
in ps, R10 less R9. This session reads the ECO slacks as sign-off does. The
second path's worst start in W11S is another register, so its slack there
for the same start is 127.8 ps.

============================================  =======  ======  ========  ======  =====  =======
Path                                          Slack    Clock   Launch    Cells   Wires  Library
============================================  =======  ======  ========  ======  =====  =======
``product[8][1]`` to ``group_sum[2][18]``     -5.9     -4.0    -15.7     +2.6    -1.0   -0.3
``product[13][1]`` to ``group_sum[3][18]``    -90.3    -10.0   -17.7     +79.3   0.0    -1.1
``operand_vector[11][0]`` to ``product``      -3.9     -14.4   -8.3      -14.1   +0.4   -3.2
``group_sum[0][1]`` to ``partial_sum[20]``    -16.6    +5.2    -19.4     +21.4   -0.2   -0.6
``product[6][2]`` to ``group_sum[1][18]``     -9.2     +0.5    -9.9      +8.7    +0.6   -0.4
============================================  =======  ======  ========  ======  =====  =======

The distance arrays' adder trees hold the five worst setup paths of the
hand-off layout. Three give up slack to cells (the second by 79.3 ps, a path
that had 127.8 ps of slack in R9's ECO), and two to the clock: the capture side of the first and third paths gains less from the
earlier tree than the launch side, and their reconvergence credit is 8.5 and
13.5 ps smaller. The wires change by at most 1 ps. The hold endpoints are the
scan inputs of section 4.1, each 0.5 to 0.9 ps later than in R10 under the
ECO's 10% more wire capacitance.



5. ECO and Metal Fix
====================

The kit-update ECO ran on R10 as on R9, from ``make signoff`` in the fresh
clone (run W12). Its figures are given below beside those of release 1.2.1.

==============================================  =====================  =====================
Figure                                          1.2.1, ECO of R9       1.3, ECO of R10
==============================================  =====================  =====================
Banned instances in the frozen layout           1,924                  1,893
Banned instances left                           0                      0
Other changes                                   1,065, 1.02%           1,037, 1.01% of 102,310
Spare and tie cells                             1,200, unchanged       1,200, unchanged
Flow's own slack, SS setup and FF hold          n/a                    +29.3 ps, +13.5 ps
Router violations                               0                      0
==============================================  =====================  =====================

The other changes are 714 resized, 234 added and 89 moved cells. The metal
fix was qualified again on the hand-off layout by ``make meco-patches`` as one
command in the same clone (run M8, exit 0, 2,818 s), started once the clone's
own checks, ECO and views were done, beside the frozen block's sign-off. Its
figures are given below.

==============================  ============================  ============================
Figure                          Patch A                       Patch B
==============================  ============================  ============================
Spares used                     2 XOR2x1                      24: 12 NAND2x1, 5 INVx1,
                                                              3 NOR2x1, 2 AO22x1, 1 OAI22x1,
                                                              1 DFFHQNx1
Nets with changed wiring        7, all touched by the fix     55, all touched by the fix
Other nets rerouted             0                             0
Mask layers that differ         M2 to M7, V1 to V6            M2 to M7, V1 to V6
Against the patched synthesis   EQUIVALENT                    EQUIVALENT
Against the patched RTL         EQUIVALENT                    EQUIVALENT
Slack, SS setup and FF hold     +36.9 ps, +13.6 ps            +36.9 ps, +13.6 ps
==============================  ============================  ============================

M1 and the base layers are unchanged in both patches, and the bad patch stops
the flow (``meco_bad``, ``meco_masks_unreadable``, ``meco_report_moved`` and
``meco_equivalence_released`` each failed as expected). Patch B's whole sign-off ran in the same clone once
``make meco-patches`` had ended, beside the ECO's sign-off of ``make
signoff`` (run W12M, ``signoff run signoff/gse_meco.toml -D patch=B -j 4
--record``, 4,292 s): SIGNOFF OPEN ``gse_meco``, 28 checks passed, open on
the rate goal alone.


6. N4: DRC Draws
================

Sign-off's drc check judges 116 of the die's 578 windows a run on the
smaller die (123 of 612 before), and ``--seed N`` draws others. Draw 1 ran in
the whole sign-off of each layout (runs W12 and W12S). Draws 2 to 5 of the
hand-off layout and draw 2 of the frozen layout ran side by side in a
checkout of commit 5fbe8e2 with a build folder of its own, each as
``signoff run CONFIG --only drc --seed N -j 2`` with an output folder of its
own, on the DEFs and GDS files of the development build, whose DEFs equal the
release clone's (SHA-256 compared). Each took 36 to 38 minutes. The windows
that each run adds are counted by ``scripts/drc_windows.py`` from the window
files of each run, in the order of the table.

====== ================== ====== ======== ============== ===================
Run    Layout             Draw   Result   Markers judged New windows
====== ================== ====== ======== ============== ===================
W12    R10                1      PASS     none           116
D15    R10                2      PASS     none           73
W12S   ECO of R10         1      PASS     none           116
D16    ECO of R10         2      PASS     none           74
D17    ECO of R10         3      PASS     none           51
D18    ECO of R10         4      PASS     none           34
D19    ECO of R10         5      PASS     none           20
====== ================== ====== ======== ============== ===================

No draw found a marker, so none needed a fix. The five draws of the hand-off
layout judged 295 of the 578 windows and left 283 unjudged, and the two draws
of the frozen layout judged 189 and left 389. The check's line of draw 5
reads:

::

    PASS  drc          3 of 3 items passed, 2283 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 58786 markers lie in 14 rules that stock blocks break too, and are not judged

The unjudged windows are covered by no deck run. The M1 wire check over the
whole die (0 um of router M1 wire on both layouts) stands for the shape that
broke V0.M1.AUX.3 in release 1.2, and for no other rule.


7. N5: Timing Models at a Test Top
==================================

``make top-model`` times a test top, ``gse_top``, that holds one ``gse`` as
a library cell from the hand-off models and its abstract, with every port
wired straight through, the SS model for setup and the FF model for hold in a
session each. The hand-off ``gse_func.sdc`` counts every port budget from the
clock pin of a register inside the block (``-reference_pin``), which a top
cannot name, so ``scripts/top_constraints.tcl`` carries the budgets to the
top's ports on the hand-off netlist and SPEF: each budget moves by its
reference register's late clock arrival for ``-max`` and early one for
``-min``. The data inputs keep their drivers and the clock inputs get none,
as in the views. ``scripts/top_model_check.py`` compares each port group's
worst slack with sign-off's timing table, within 5 ps, about twice the largest
difference seen on release 1.2.1's views (2.6 ps). It fails on a missing group,
a pin that the abstract, the model and the top do not share, and any unread
line.

Run H1 ran it in the release clone once W12S had ended: TOP MODEL PASS. Every
group agrees within 3.4 ps, and the table is in the integration notes,
section 12. The hold of the ``res_`` inputs reads 69.0 ps at the top and 90.0
ps in sign-off's table, because that table shows an input only where it is
an endpoint's worst start, and the block session on the hand-off netlist reads
68.0 ps. The bad models of ``tests/cases/top_model_bad`` each failed as
expected: a clock-to-output arc of ``qry_ready`` 15 ps longer
(``top_model_arc``) and a model without ``res_last`` (``top_model_pin``).

The check found one property of the models. Their clock-to-output arcs carry
no derate, while their setup and hold arcs do, so a top that leaves out the
block constraints' 5% derates reads the output groups about 34 ps optimistic
at SS setup and 13 ps at FF hold (release 1.2.1's views). The integration
notes say so.


8. N3: Release-Bar Runs
=======================

The release-bar runs of release 1.2.1 did not complete, because two of them
ran side by side and the machine ran short of memory. For release 1.3 each
configuration's ``signoff run --release -j 8`` ran alone on the machine, one
after the other, on the release clone's build once ``make signoff``, M8 and
W12M had ended (after H1, which took 7 s). The verdicts are given below.

=====  ===================================  ============================================  ========
Run    Configuration                        Verdict                                       Time
=====  ===================================  ============================================  ========
V9     ``gse``, frozen layout R10           SIGNOFF FAIL, 28 passed, failed: goals        1,951 s
V10    ``gse_eco``, hand-off layout         SIGNOFF FAIL, 29 passed, failed: goals        3,130 s
V11    ``gse_meco -D patch=B``              SIGNOFF FAIL, 29 passed, failed: goals        3,250 s
=====  ===================================  ============================================  ========

At the release bar an open item fails, so the rate goal, open in the pending
list, fails each run, and no other check does. The record check, which is
not applicable without the bar, passed its 21 items in V9, V10 and V11. The goal's
line of V10 reads:

::

    FAIL  goals        2 of 3 items passed, 0 s
            fail bench_mcand_per_s: 383.2 (at least 400) [open: the ECO keeps the frozen RTL ...
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL gse_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults


9. Runs
=======

The runs of release 1.3 are listed below. W12 to M8 ran in a fresh clone of
commit 5fbe8e2 with an empty build folder, on 8 threads. The development
build of the same commit ran the flow and its own checks first and gave the
same frozen and ECO DEFs (SHA-256 compared), on which D15 to D19 ran.

=====  ===============================================================  ===============================  ========
Run    Command                                                          Result                           Time
=====  ===============================================================  ===============================  ========
W12    ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``                exit 0; SIGNOFF OPEN ``gse``,    9,045 s
                                                                        27 passed, goals only
W12S   the ECO's sign-off within W12                                    SIGNOFF OPEN ``gse_eco``, 28     in W12
                                                                        passed, goals only
M8     ``make meco-patches THREADS=8``, beside W12's frozen sign-off    exit 0, A and B proved           2,818 s
W12M   ``signoff run signoff/gse_meco.toml -D patch=B -j 4 --record``   SIGNOFF OPEN ``gse_meco``, 28    4,292 s
                                                                        passed, goals only
PW4    ``make power-breakdown`` within W12                              15.34 mW, by kind and unit       in W12
H1     ``make top-model top-model-bad THREADS=4``                       TOP MODEL PASS, bad models fail  7 s
D15    drc draw 2 of R10                                                PASS                             2,292 s
D16    drc draws 2 to 5 of the ECO of R10 (to D19)                      PASS in all four                 2,173 to
                                                                                                         2,291 s
V9     ``signoff run signoff/gse.toml --release -j 8``, alone           SIGNOFF FAIL, goals alone        1,951 s
V10    ``signoff run signoff/gse_eco.toml --release -j 8``, alone       SIGNOFF FAIL, goals alone        3,130 s
V11    ``signoff run signoff/gse_meco.toml -D patch=B --release``       SIGNOFF FAIL, goals alone        3,250 s
C14    ``.ci/run``, fresh clone of 36a039a, empty HOME                  passes                           878 s
=====  ===============================================================  ===============================  ========


10. Not Run or Open
===================

* The sustained rate, 383.2 M/s against 400, is the only open item, as in
  release 1.2.1, and fails each release-bar run.
* 283 of the hand-off layout's 578 drc windows and 389 of the frozen
  layout's were judged by no draw.
* M8 ran beside W12's frozen sign-off, and W12M beside its ECO sign-off, not
  after ``make signoff``.
* The models' clock-to-output arcs carry no derate (section 7). The views
  session writes them as before, and the integration notes ask the top to
  apply the derates.
* The SLVT share of the frozen layout rose from 10.6% to 15.2% of the cells,
  within the 28% limit. The repairs chose SLVT more often in the smaller
  outline, and this was not analysed further.
* The congestion picture and the placement and routed pictures were drawn
  from the development build, whose route and ECO DEFs equal the clone's.
  The congestion picture counts guide demand against free tracks, an
  estimate of the router's own capacity, which the router's overflow (0) and
  tightest area (118%) report directly.

