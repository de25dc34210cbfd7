.. ============================================================================
.. r9_release121.rst : layout R9 and release 1.2.1
.. ============================================================================

==================================================
Run Record: R9 and Release 1.2.1
==================================================

1. Change
=========

Release 1.2 (layout R8, runs W10 and W10S) met the power target but failed
sign-off on two checks, drc and clocks. Layout R9 fixes both at their causes
in the route and clock stages. The RTL, the synthesis script, the constraints,
the floorplan, the placement and the ECO are those of release 1.2. Two
changes were made, both in commit 1c6ab21:

* Detailed routing starts at M2 in every route stage (frozen layout, ECO and
  metal fix), and reaches the cells' M1 pins by V1 alone.
* Each SRAM clock pin gets a BUFx12f of its own, fed by the net that feeds
  the nearest register leaf, in place of joining that leaf.

2. T1: The Router's M1 Jog
==========================

2.1 Cause
---------

Every V0.M1.AUX.3 marker of layouts R7 and R8 ("V0 must exactly be the same
width as M1 along the direction perpendicular to the M1 length") lay on the
same shape. Two M2 wires of one net end on adjacent M2 tracks, 36 nm apart,
over a pin whose M1 has a horizontal arm, and the router joins them by two V1
cuts and an M1 segment between them. The segment crosses the pin's arm at the
gate contact, whose V0 then sits in a cross of M1 instead of an 18 nm bar.
V0 lies inside the cells and is not in the technology view that the router
reads, so the router cannot see the fault. Its own report of R8 has no
violation. The wires of the marker at (246.32, 98.42), net ``_007354_`` on
pin A1 of ``_092703_`` (AO21x1, arm from x 246.258 to 246.335 um at y 98.406
to 98.424 um), are given below as R8's DEF holds them.

::

    NEW M2 ( 246321 98433 ) ( 247293 * )
    NEW M2 ( 245457 98397 ) ( 246321 * )
    NEW M1 ( 246321 98415 ) ( * 98433 )
    NEW M1 ( 246321 98397 ) ( * 98415 )
    NEW M1 ( 246321 98433 ) VIA12
    NEW M1 ( 246321 98397 ) VIA12

The marker that draw 2 found at (70.06, 87.89) on net ``net2745`` (run D8)
is the same shape: ``NEW M1 ( 70065 87867 ) ( * 87885 )`` and ``( 70065
87885 ) ( * 87903 )`` between V1 cuts at y 87.867 and 87.903 um. R8 held
20,075 such M1 wires and 647 M1 patches on 17,410 of its 110,931 nets, as
``scripts/m1_wires.py`` counts them. Most lie along a vertical pin and are
harmless, and the few that cross an arm over its V0 are the markers.

2.2 Fix
-------

``flow/settings.tcl`` sets the bottom routing layer to M2, which every route
stage passes to the detailed router. The router then has no M1 track, and it
joins the two M2 tracks on M2 or M3. R9's router log reads as below, against
3,884 um of M1 wire in R8.

::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M1 = 0 um.

The same net in R9 reaches the pin by a V1 cut alone:

::

    NEW M2 ( 246267 98469 ) ( 247365 * )
    NEW M2 ( 245529 98469 ) ( 246267 * )
    NEW M1 ( 246267 98469 ) VIA12

``scripts/m1_wires.py`` lists every M1 wire or patch of the router in a
routed DEF, and fails on any. It runs on the frozen layout (``make
check-final``), on the ECO (``make check-eco``) and on the metal fix (``make
meco-spares``), and ``make check-bad`` shows it failing on a DEF with R8's
jog (``tests/cases/m1_wires_bad``). On R8's frozen DEF it fails with 17,410
nets. The per-net list of the route stage (``flow/reroute_nets.txt``), which
routed three nets of R8 again, is removed, since no route stage draws on M1.
The ECO's list of frozen nets to route again (``eco/reroute_nets.txt``) stays
empty.

2.3 DRC Draws
-------------

Sign-off's drc check judges 123 of the die's 612 windows a run, and
``--seed N`` draws others. Draw 1 ran in the whole sign-off of each layout
(runs W11 and W11S). Draws 2 to 5 of the hand-off layout and draw 2 of the
frozen layout ran side by side in the development checkout, each with
``signoff run ... --only drc --seed N -j 2`` and an output folder of its
own, on DEFs and GDS files of the same content as the release clone's
(SHA-256 of both DEFs compared). Each run took 42 to 44 minutes. The windows
that each run added are counted by ``scripts/drc_windows.py`` from the window
files of each run.

====== ================== ====== ======== ============== ===================
Run    Layout             Draw   Result   Markers judged New windows
====== ================== ====== ======== ============== ===================
W11    R9                 1      PASS     none           123
D10    R9                 2      PASS     none           76
W11S   ECO of R9          1      PASS     none           123
D11    ECO of R9          2      PASS     none           76
D12    ECO of R9          3      PASS     none           58
D13    ECO of R9          4      PASS     none           32
D14    ECO of R9          5      PASS     none           22
====== ================== ====== ======== ============== ===================

The five draws of the hand-off layout judged 311 of the 612 windows, and the
two draws of the frozen layout 199. The check's line of draw 5 reads:

::

    PASS  drc          3 of 3 items passed, 2564 s
            note: the deck ran on 123 of the die's 612 windows; --seed draws others
            note: 61366 markers lie in 15 rules that stock blocks break too, and are not judged

R8's draws had found four V0.M1.AUX.3 markers in 260 windows. The windows
that no draw took, 301 of the hand-off layout's, are not judged, and the M1
wire check over the whole die stands for the shape there.

3. T2: Clock Pin Slew
=====================

3.1 Cause
---------

The clock stage builds the register tree with the SRAM clock pins taken off
their nets, and then hangs each SRAM pin on the register leaf whose driver is
nearest. In R8 the four visited-table SRAMs lie in the die's north-east corner,
where the clock gates had left few free-running registers, and three of them
were hung on the one leaf ``clknet_leaf_128_clk_core``. That leaf's wire grew
to 120 um and its load to 93 fF, and its registers reached 74.0 ps at TT,
with the SRAM pins at up to 183 ps. Release 1.1's worst clock pin was
41.9 ps (run W8S). Its layout was not read again for this record, so where
its SRAM pins hung is not known. The other candidates
were ruled out by the same measurements. Every synthesis gate drives a tree
of its own (a root buffer below each of the 1,805 gates), and the gated
registers' clock pins are all below 46 ps. The farthest register from its
synthesis gate lies 120.8 um away (``clockgate$_806``), but behind that
gate's own buffer, so the distance does not reach the pins.

Sign-off's five worst register and SRAM clock pins at TT are listed below for
R8 (run W10) and its ECO (run W10S), from the clocks check's timing table
(``scripts/clock_pin_table.py``).

R8, run W10:

::

    kind       slew ps  pin                                            net                          driver
    register      74.0  u_visited.last_valid$_DFF_P_/CLK               clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      69.0  u_visited.s2_valid$_DFF_P_/CLK                 clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      69.0  u_visited.s3_valid$_DFF_P_/CLK                 clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      68.9  u_visited.clear_request$_DFFE_PP_/CLK          clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      58.5  u_visited.fifo_read_pointer[0]$_DFFE_PP_/CLK   clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM         183.0  u_visited.u_bank3.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM         179.3  u_visited.u_bank2.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM         144.8  u_visited.u_bank1.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM          63.6  u_heap.u_level7.u_macro/clk                    clknet_leaf_103__019870_     clkbuf_leaf_103__019870_/Y
    SRAM          57.6  u_heap.u_level5.u_macro/clk                    clknet_leaf_43__019870_      clkbuf_leaf_43__019870_/Y
    register clock pins over 60 ps: 4 of 17627

ECO of R8, run W10S:

::

    kind       slew ps  pin                                            net                          driver
    register      63.9  u_visited.last_valid$_DFF_P_/CLK               clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      58.2  u_visited.s2_valid$_DFF_P_/CLK                 clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      58.1  u_visited.s3_valid$_DFF_P_/CLK                 clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      58.1  u_visited.clear_request$_DFFE_PP_/CLK          clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    register      45.4  u_heap.stage_word_q[1400]$_DFFE_PP_/CLK        clknet_leaf_103__019870_     clkbuf_leaf_103__019870_/Y
    SRAM         179.1  u_visited.u_bank3.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM         175.4  u_visited.u_bank2.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM         140.3  u_visited.u_bank1.u_macro/clk                  clknet_leaf_128_clk_core     clkbuf_leaf_128_clk_core/Y
    SRAM          71.0  u_heap.u_level7.u_macro/clk                    clknet_leaf_103__019870_     clkbuf_leaf_103__019870_/Y
    SRAM          59.4  u_heap.u_level6.u_macro/clk                    clknet_leaf_104__019870_     clkbuf_leaf_104__019870_/Y
    register clock pins over 60 ps: 1 of 17627

3.2 Fix
-------

The clock stage now gives each SRAM clock pin a BUFx12f of its own. It is fed
by the net that feeds the nearest register leaf, so the SRAM keeps that
leaf's depth, and it stands beside that leaf's driver, or part of the way to
a far SRAM, so that no wire from the new buffer is longer than 45 um. The
registers' leaves keep their own span of 30 um.

Sign-off's clocks check passed on R9 (run W11) with the worst register clock
pin at 17.3 ps at TT and none of 17,627 over 60 ps. The five worst register
and SRAM clock pins are listed below.

::

    kind       slew ps  pin                                            net                          driver
    register      17.3  u_staging.buffer_data[1][408]$_DFFE_PP_/CLK    clknet_0__020143_            clkbuf_0__020143_/Y
    register      17.3  u_staging.buffer_data[1][406]$_DFFE_PP_/CLK    clknet_0__020143_            clkbuf_0__020143_/Y
    register      17.3  u_staging.buffer_data[1][407]$_DFFE_PP_/CLK    clknet_0__020143_            clkbuf_0__020143_/Y
    register      17.3  u_staging.buffer_data[1][409]$_DFFE_PP_/CLK    clknet_0__020143_            clkbuf_0__020143_/Y
    register      17.2  u_staging.buffer_data[1][404]$_DFFE_PP_/CLK    clknet_0__020143_            clkbuf_0__020143_/Y
    SRAM          57.7  u_visited.u_bank3.u_macro/clk                  clknet_sram_13               clkbuf_sram_13/Y
    SRAM          52.3  u_heap.u_level7.u_macro/clk                    clknet_sram_3                clkbuf_sram_3/Y
    SRAM          51.8  u_visited.u_bank2.u_macro/clk                  clknet_sram_12               clkbuf_sram_12/Y
    SRAM          48.2  u_heap.u_level6.u_macro/clk                    clknet_sram_2                clkbuf_sram_2/Y
    SRAM          47.8  u_visited.u_bank1.u_macro/clk                  clknet_sram_11               clkbuf_sram_11/Y
    register clock pins over 60 ps: 0 of 17627

The ECO of R9 (run W11S) reads as below. The ECO's clock-leaf step found no
leaf over its bar of 100 ps at SS and changed none.

::

    kind       slew ps  pin                                            net                          driver
    register      18.9  u_heap.stage_word_q[179]$_DFFE_PP_/CLK         clknet_leaf_56__019870_      clkbuf_leaf_56__019870_/Y
    register      18.5  u_heap.stage_word_q[181]$_DFFE_PP_/CLK         clknet_leaf_56__019870_      clkbuf_leaf_56__019870_/Y
    register      18.3  u_heap.stage_word_q[183]$_DFFE_PP_/CLK         clknet_leaf_56__019870_      clkbuf_leaf_56__019870_/Y
    register      18.1  u_heap.stage_word_q[18]$_DFFE_PP_/CLK          clknet_leaf_56__019870_      clkbuf_leaf_56__019870_/Y
    register      18.0  u_heap.stage_word_q[180]$_DFFE_PP_/CLK         clknet_leaf_56__019870_      clkbuf_leaf_56__019870_/Y
    SRAM          58.8  u_visited.u_bank3.u_macro/clk                  clknet_sram_13               clkbuf_sram_13/Y
    SRAM          52.7  u_visited.u_bank2.u_macro/clk                  clknet_sram_12               clkbuf_sram_12/Y
    SRAM          52.7  u_heap.u_level7.u_macro/clk                    clknet_sram_3                clkbuf_sram_3/Y
    SRAM          49.4  u_heap.u_level6.u_macro/clk                    clknet_sram_2                clkbuf_sram_2/Y
    SRAM          48.5  u_heap.u_level5.u_macro/clk                    clknet_sram_1                clkbuf_sram_1/Y
    register clock pins over 60 ps: 0 of 17627

The synthesis gates and the RTL's own gates are measured below on the routed
DEFs (``scripts/clock_pins.tcl``: registers behind a gate through the tree
below it, and the longest distance, x plus y, from the gate's output to one
of them). The clock stage's change leaves them as they were.

========== =========== ============ ============================ ============================
Layout     Gates       Most behind  Longest gate to register     Gate
                       one gate
========== =========== ============ ============================ ============================
R8         synthesis   6            120.8 um                     ``clockgate$_806``
R8         RTL         1,469        155.1 um                     ``u_heap.u_clock_gate.u_cell``
ECO of R8  synthesis   6            120.8 um                     ``clockgate$_806``
R9         synthesis   6            120.3 um                     ``clockgate$_806``
R9         RTL         1,469        155.1 um                     ``u_heap.u_clock_gate.u_cell``
ECO of R9  synthesis   6            120.3 um                     ``clockgate$_806``
========== =========== ============ ============================ ============================


4. T3: Power by Unit and Kind
=============================

``make power-breakdown`` now gives every cell of the gated netlist its unit.
A synthesis gate (``clockgate$_N``) takes the unit of most of the registers
behind it, through the tree below it, and a gate with no register behind it
stops the breakdown (``tests/cases/power_bad_gate`` in ``make
check-power-cases``). The clock tree is split into the part above the gates
and the part on the gated nets. Run PW2 is the breakdown of release 1.2's
hand-off (W10S) with the new script, in ``runs/pw2_power_breakdown.rst``
beside release 1.1 (PW1). Run PW3 is that of release 1.2.1's hand-off, which
``make signoff`` ran at its end in W11 (POWER BREAKDOWN PASS). The kinds are
listed below in mW, at TT in the workload run.

========================== ============ ============ ============
Kind                       1.1, PW1     1.2, PW2     1.2.1, PW3
========================== ============ ============ ============
Clock tree above the gates 6.970 (est.) 3.567        3.682
Clock tree below the gates 1.836 (est.) 3.796        3.814
Clock gates                0.039        0.829        0.828
Register clock pins        10.256       2.805        2.795
Register data              0.748        1.204        1.200
Combinational logic        5.033        4.842        4.805
Leakage, RVT               0.011        0.011        0.011
Leakage, LVT               0.021        0.022        0.022
Leakage, SLVT              0.305        0.468        0.418
Total                      25.219       17.545       17.574
========================== ============ ============ ============

PW1 did not split the tree at the gates, so its two tree rows are derived
from its JSON (``runs/pw2_power_breakdown.rst``, section 2). Release 1.2.1
stays 3.8 mW under the goal ``cell_power_mw`` of 21.4 mW (17.574 mW, W11S),
0.030 mW over release 1.2. The 14 new SRAM clock buffers draw 0.225 mW
(``clkbuf_sram_*`` in sign-off's instance table), and the tree above the gates
rose by 0.115 mW with them, so the lighter register leaves gave back
0.110 mW. Logic fell by 0.037 mW, and leakage by 0.050 mW, because R9 holds
17,906 SLVT cells against 26,125.

Leakage rose from 0.336 mW in release 1.1 to 0.501 mW in 1.2, all of it in
SLVT cells. The tree builder puts a root buffer (``-root_buf``, BUFx24 SLVT)
on every clock net, and so below each of the 1,805 synthesis gates, which
clock at most six registers. These 1,897 BUFx24 leak 0.252 mW, half of the
block's standard-cell leakage (56% in 1.2.1), and draw 2.33 mW below the
gates. PW1's JSON holds no leakage by master, so the masters of 1.1 cannot be
set beside them. The tree still draws 7.50 mW of the 17.57 mW in 1.2.1,
above and below the gates, of which the heap takes 1.40 mW below its gates
and the staging unit 0.85 mW above them, for its 525 free-running
registers (512 of them ``u_staging.arrived``). The unit table of PW3 is
below, in mW with leakage.

=================== ========== ========== ===== ========== ========= ===== ======= ======
Unit                Tree above Tree below Gates Reg. clock Reg. data Logic Leakage Total
=================== ========== ========== ===== ========== ========= ===== ======= ======
u_distance               0.238      0.683 0.056      0.704     0.474 1.675   0.045  3.875
u_heap                   0.000      1.404 0.151      0.757     0.060 0.826   0.136  3.334
u_staging                0.849      0.192 0.087      0.569     0.146 1.009   0.030  2.884
u_fetch                  0.233      0.497 0.092      0.199     0.218 0.650   0.014  1.903
u_nbr_list               0.496      0.402 0.115      0.233     0.099 0.189   0.033  1.568
u_ctrl                   0.643      0.171 0.104      0.122     0.025 0.090   0.055  1.209
u_visited                0.298      0.354 0.085      0.145     0.051 0.143   0.019  1.094
u_id_fifo                0.290      0.048 0.044      0.021     0.102 0.076   0.061  0.643
u_results                0.328      0.062 0.065      0.028     0.023 0.103   0.033  0.642
u_csr                    0.169      0.001 0.014      0.007     0.001 0.001   0.016  0.209
u_query                  0.109      0.000 0.013      0.007     0.000 0.002   0.008  0.139
reset synchronizers      0.029      0.000 0.000      0.003     0.000 0.004   0.000  0.036
top and spares           0.000      0.000 0.000      0.000     0.000 0.000   0.001  0.001
unattributed             0.000      0.000 0.000      0.000     0.000 0.036   0.001  0.037
Total                    3.682      3.814 0.828      2.795     1.200 4.805   0.451 17.574
=================== ========== ========== ===== ========== ========= ===== ======= ======

No power change was made for this release. Smaller roots below the gates are
a lever that it leaves.

5. Timing
=========

Sign-off's worst slacks are given below. The five worst setup endpoints at
SS and hold endpoints at FF of each layout come from the per-endpoint slacks
of sign-off's timing tables (``scripts/worst_endpoints.py``), with the slack
of the same endpoint in the layout of release 1.2 beside it.

=============== ============== ============== ============== ==============
Check           R8, W10        R9, W11        ECO of R8      ECO of R9
                                              (W10S)         (W11S)
=============== ============== ============== ============== ==============
Setup, SS       +40.2 ps       +32.0 ps       +38.3 ps       +37.8 ps
Hold, FF        +12.7 ps       +12.1 ps       +13.6 ps       +12.5 ps
Shift setup, SS +1,171.8 ps    +1,162.5 ps    +1,168.1 ps    +1,158.4 ps
=============== ============== ============== ============== ==============

R9 (W11), columns: check, corner, slack in R9, slack in R8 (ps), unit, path:

::

    setup  SS    32.0   164.2  u_heap      u_heap.stage_size_q[5]$_DFFE_PP_ -> u_heap.stage_word_q[50]$_DFFE_PP_/D
    setup  SS    38.2   197.6  u_distance  u_distance.u_array0.product[10][2]$_DFF_P_ -> u_distance.u_array0.group_sum[2][18]$_DFF_P_/D
    setup  SS    38.8    57.1  u_ctrl      u_ctrl.best_key[2]$_DFFE_PP_ -> u_ctrl.layer[1]$_DFFE_PP_/D
    setup  SS    39.9    78.4  u_distance  u_distance.u_array0.operand_query[0][0]$_DFF_P_ -> u_distance.u_array0.product[0][16]$_DFF_P_/D
    setup  SS    40.4    55.0  u_ctrl      u_ctrl.best_key[2]$_DFFE_PP_ -> u_ctrl.layer[0]$_DFFE_PP_/D
    hold   FF    12.1    24.6  u_distance  u_distance.beat0_sum[3]$_DFFE_PP_ -> u_distance.u_array0.operand_query[15][6]$_DFF_P_/SI
    hold   FF    12.7    12.7  u_distance  u_distance.beat0_sum[1]$_DFFE_PP_ -> u_distance.u_array0.operand_query[13][6]$_DFF_P_/SI
    hold   FF    13.2    29.6  u_staging   u_staging.buffer_slot[0][11]$_DFFE_PP_ -> u_staging.buffer_data[0][438]$_DFFE_PP_/SI
    hold   FF    13.5    13.1  u_staging   u_staging.buffer_slot[1][9]$_DFFE_PP_ -> u_staging.second_slot[4]$_DFFE_PP_/SI
    hold   FF    14.4    18.0  u_distance  u_results.limit_mask[11]$_DFFE_PP_ -> u_distance.u_array0.product[10][14]$_DFF_P_/SI

ECO of R9 (W11S), with the ECO of R8 (W10S) beside it:

::

    setup  SS    37.8    77.6  u_distance  u_distance.u_array0.operand_vector[14][0]$_DFF_P_ -> u_distance.u_array0.product[14][16]$_DFF_P_/D
    setup  SS    37.8    97.4  u_distance  u_distance.u_array0.product[6][2]$_DFF_P_ -> u_distance.u_array0.group_sum[1][18]$_DFF_P_/D
    setup  SS    38.3    46.5  u_distance  u_distance.u_array1.operand_vector[12][0]$_DFF_P_ -> u_distance.u_array1.product[12][16]$_DFF_P_/D
    setup  SS    39.5    44.2  u_distance  u_distance.u_array1.operand_vector[10][0]$_DFF_P_ -> u_distance.u_array1.product[10][16]$_DFF_P_/D
    setup  SS    39.6   105.1  u_distance  u_distance.u_array0.product[11][0]$_DFF_P_ -> u_distance.u_array0.group_sum[2][18]$_DFF_P_/D
    hold   FF    12.5    25.6  u_distance  u_distance.beat0_sum[3]$_DFFE_PP_ -> u_distance.u_array0.operand_query[15][6]$_DFF_P_/SI
    hold   FF    13.1    13.6  u_distance  u_distance.beat0_sum[1]$_DFFE_PP_ -> u_distance.u_array0.operand_query[13][6]$_DFF_P_/SI
    hold   FF    13.7    62.7  u_query     u_query.beat_data[171]$_DFFE_PP_ -> u_query.u_ram.u_macro/wd_in[171]
    hold   FF    13.9    30.6  u_staging   u_staging.buffer_slot[0][11]$_DFFE_PP_ -> u_staging.buffer_data[0][438]$_DFFE_PP_/SI
    hold   FF    14.0    13.6  u_staging   u_staging.buffer_slot[1][9]$_DFFE_PP_ -> u_staging.second_slot[4]$_DFFE_PP_/SI

The frozen layout gives up 8.2 ps of setup, on the heap's path from
``stage_size_q[5]`` to ``stage_word_q[50]``, which read +164.2 ps in R8. Both
registers' clocks arrive within 0.5 ps of R8's at SS, so the loss lies in the
data path, which the route stage's repairs built anew on the new global
routes. The hand-off layout gives up 0.5 ps of setup and 1.1 ps of hold
against release 1.2, on the distance arrays' paths and a scan input of the
distance unit. Every port keeps its budget, and the views session of the
hand-off read +37.7 ps and +12.6 ps with the port drivers.

6. T4: Release Runs
===================

The release runs took a fresh clone of commit a42ab89 with an empty build
folder (``build`` a link to an empty folder under ``/var/cache``). Their exit
codes and times are listed below.

====== ================================================== ======= ==========
Run    Command                                            Exit    Time
====== ================================================== ======= ==========
W11    ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``  0       3 h 38 min
M7     ``make meco-patches THREADS=8``                    0       58 min
W11M   ``signoff run signoff/gse_meco.toml -D patch=B     0       98 min
       -j 4 --record``
V7     ``signoff run signoff/gse_eco.toml                 stopped 32 min
       --release -j 6``
V8     ``signoff run signoff/gse.toml                     stopped 32 min
       --release -j 6``
====== ================================================== ======= ==========

W11 built R9 and its ECO, ran the own checks and bad inputs on both, built
the hand-off views, and ran the whole sign-off of ``gse`` (W11) and then of
``gse_eco`` (W11S), and the power breakdown and picture (PW3). Its frozen and
ECO DEFs have the same SHA-256 as those of the development checkout, on which
runs D10 to D14 ran. M7 was started in the same clone once W11 had built the
ECO, beside the frozen block's sign-off, and W11M beside the ECO's sign-off,
so that the three whole sign-offs fit the session. The verdicts read:

::

    SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna,
        rebuilt, levels, faults, record
    SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna,
        rebuilt, levels, faults, record

The goal left open in each is ``bench_mcand_per_s`` at 383.2 M/s against 400,
as the pending list gives it. The lock check passed in each run. The
figures of the three runs are in ``runs/signoff.csv``, which ``--record``
wrote.

M7 ran the metal fix on the ECO of R9 with patches A and B and the bad
patch. Its figures are listed below. Neither patch rerouted a net that it did
not touch, and neither changed the M1 mask, which every patch of R7 and R8
had changed.

=========================== ================== ===================================
Figure                      Patch A            Patch B
=========================== ================== ===================================
Spares used                 2 XOR2x1           24 (1 DFFHQNx1, 12 NAND2x1, 5 INVx1,
                                               3 NOR2x1, 2 AO22x1, 1 OAI22x1)
Nets touched, rerouted      7, 0               55, 0
Masks that differ           M2 to M7, V1 to V6 M2 to M7, V1 to V6
Pieces in the mask report   653                2,858
Proof, patched synthesis    EQUIVALENT         EQUIVALENT
Proof, patched RTL          EQUIVALENT         EQUIVALENT
Slack check, setup and hold +37.8 ps, +12.5 ps +37.8 ps, +12.5 ps
=========================== ================== ===================================

The bad patch stopped as meant (``meco_bad``, ``meco_masks_unreadable``,
``meco_report_moved``, ``meco_equivalence_released`` failed as expected).

7. T5: Mutants with Seed 2 and a Higher Patience
================================================

The mutants check was run with ``--seed 2`` in a scratch checkout whose
``signoff/gse.toml`` had ``patience = 10`` in place of 3, on the RTL of
release 1.2.1, which is that of 1.2 (run U5, ``signoff run signoff/gse.toml
--only mutants --seed 2 -j 4``, 676 s). The check ended as with patience 3:

::

    FAIL  mutants      1 of 2 items passed, 676 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
                 equivalent, 1 set aside)

The same six mutants survived (15, 21, 23, 28, 29 and 109). Each proof of a
survivor ran under ``prlimit --cpu=20``, as in run U1 with patience 3, and
each proof log is empty, so the patience setting does not reach these
proofs and gives them no more time. The verdict of each survivor is that of
run U1, and the project's own outcome for each stands as in
``runs/s2_mutants_seed2.rst``: mutant 28 is killed by the result list's unit
bench, mutants 15, 21, 23 and 29 are proved equal to the RTL by guards on
their units, and mutant 109 by a proof of the heap's next state in every
state. The committed configuration keeps ``patience = 3``.
The draw, the design and the locked bench are unchanged.

8. Not Run and Open
===================

* The rate goal, 383.2 M/s against 400, stays open as in release 1.2.
* The starting utilization is 50.92% against 52% (listed as
  ``own:layout:starting_utilization``).
* The five drc draws of the hand-off layout judged 311 of the 612 windows.
  The other windows were not judged by the deck; the M1 wire check covers
  the shape of the old markers there, not other rules.
* M7 and W11M ran beside the sign-offs of W11's ``make signoff`` in the same
  clone, not after it.
* ``signoff run --release`` did not complete on any configuration. V7
  (``gse_eco``) and V8 (``gse``) were run side by side three times, and a
  memory guard of these runs stopped both each time the machine's free
  memory fell below 3 GB: at 03:33 and 03:44 beside the CI run C13, and at
  04:17, with both at six jobs, after their lock, bench, coverage, macros and
  power checks had passed. The table above gives the last attempt. The run
  on ``gse_meco`` was not started. One release-bar run alone took 48 minutes
  on release 1.1 (run V4), so the three need about 2.5 hours one after the
  other, which did not fit beside the other runs.
* The tree builder's BUFx24 roots below the synthesis gates leak 0.25 mW and
  draw 2.3 mW. They were left as they are.
* The views session's timing models were not checked at the top level.
