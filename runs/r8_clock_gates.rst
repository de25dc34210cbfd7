.. ============================================================================
.. r8_clock_gates.rst : layout R8 with clock gates from synthesis
.. ============================================================================

==================================================
Run Record: R8, Clock Gates from Synthesis
==================================================

1. Change
=========

The power breakdown of release 1.1 (run PW1) put 13.8 mW of the 25.2 mW of
standard-cell power into clocking registers that hold their value in nine
cycles of ten or more. Synthesis now puts an ICGx1 in front of every set of
four or more register bits that share a load enable, in place of their hold
multiplexers (specification, section 13.2). The RTL, the bench and the cycle
behaviour are those of release 1.1. Synthesis reported the gates as below.

::

    Note: [SEQ-011] module gse: 1805 clock gates for 10156 bits, of which 96 keep a
          multiplexer; no gate for 672 bits in small sets and 0 with a late or untimed enable

The netlist falls from 83,050 to 72,106 cells. The scan insertion joins the
test enable of each new gate to ``scan_en`` (1,805 joined, 1,936 gates in
all), and ``make check-clock-gates`` holds every gate of the placed, routed
and ECO netlists to it. The placed netlist was proved equal to the RTL with
the gates taken as enables (EQUIVALENT, exit 0), and the frozen outline,
pins, SRAM places and power grid are those of R7.

2. Development Runs
===================

The first build (R8A) was judged by sign-off's power and slack checks on the
frozen layout (run Q1) before the rest of the flow was settled.

::

    PASS  slack        36 of 36 items passed, 776 s
    PASS  power        4 of 4 items passed, 779 s
    figures: power_mw=54.646 period_ns=1.25 setup_slack_ns=0.039908 hold_slack_ns=0.013042

Q1 read 17.27 mW in the standard cells against 24.96 mW for R7 (run W8).
The sequential group fell from 11.0 to 4.0 mW, the clock group from 8.9 to
8.4 mW, and the combinational group from 5.2 to 4.8 mW. The gates save most
at the registers' clock pins, while the tree above them keeps running.

Three findings on R8A changed the flow before the release build.

* The floorplan starts at 50.92% in the frozen outline, against 52.36% for
  R5 to R7, because the multiplexers are gone. The layout check reports the
  item as open with its reason from the pending list (``own:`` rows), and
  the outline stays frozen.
* The spare check failed on reach: six hold buffers of the scan enable,
  which the route stage's repair put beside the north-west heap SRAM, stood
  47.6 um from the nearest cluster against 45 um. A first fix that blocked
  every row span beyond reach for placement (R8B) changed the placement
  enough that the ECO's hold repair padded 8,476 scan ends of the frozen
  layout with 9,713 buffers, and its routing then left 54 shorts for the
  extractor, so it was dropped. The route stage now moves any cell beyond
  reach towards its nearest cluster before legalization (R8C, six cells,
  reach 43.8 um), which leaves the placement and tree as they were.
* The drc check of sign-off judged two markers of V0.M1.AUX.3 on R8A's ECO
  (run D1). On R8C it ran on the ECO with draws 1, 2 and 3 and on the
  frozen layout with draw 1 (runs D2 to D5), and found three markers, each a
  36 nm M1 jog between two V1 cuts over a cell pin, which the router does
  not know as a fault. The route stage routes the three nets once more with
  the signal nets of the cells around them (480 nets), as it did for W7's
  marker, and the ECO inherits the new wires.

The DRC draws are listed below. A window holds 123 of the die's 612, so the
three draws of the ECO cover at most 369.

==== ======================= ====== =============================== =========================================
Run  Layout                  Draw   Result                          Markers judged
==== ======================= ====== =============================== =========================================
D1   ECO of R8A              1      FAIL                            V0.M1.AUX.3 at (90.37, 93.56), (246.32, 98.42)
D2   ECO of R8C              1      FAIL                            V0.M1.AUX.3 at (94.04, 81.94), (246.32, 98.42)
D3   ECO of R8C              2      FAIL                            V0.M1.AUX.3 at (94.04, 81.94), (290.85, 79.52)
D4   ECO of R8C              3      PASS                            none
D5   R8C                     1      FAIL                            V0.M1.AUX.3 at (94.04, 81.94), (246.32, 98.42)
D6   ECO of R8D (857168b)    2      PASS                            none
D7   ECO of R8D (857168b)    3      PASS                            none
D8   ECO of R8 (56efef1)     2      FAIL                            V0.M1.AUX.3 at (70.06, 87.89)
D9   ECO of R8 (56efef1)     3      PASS                            none
==== ======================= ====== =============================== =========================================

R8D, the build of commit 857168b, routed the three nets again and passed
draws 2 and 3 (D6, D7). Its first release build (run W9, section 3) then
failed sign-off's port_buffers item, and the route stage now buffers such
ports again, which changed the routing. The layout so built is R8. Draw 2 of
its ECO (D8) found one more marker of the same kind, on net ``net2745`` of
the frozen layout, while the three spots routed again stayed clean. Draw 1,
which every sign-off run takes, does not hold that window, so runs W10 and
W10S did not judge it. The marker is not fixed in release 1.2, because the
release build was under way, and it is listed as open. Its fix is a fourth
line in ``flow/reroute_nets.txt``. The three draws of R8's ECO judged 260 of
the 612 windows, as ``scripts/drc_windows.py`` counts them from the window
files of each run:

::

    drc_eco_s1: 123 windows, 123 not in the runs before
    drc3_eco_s2: 123 windows, 79 not in the runs before
    drc3_eco_s3: 123 windows, 58 not in the runs before
    all: 260 windows

Four markers in three builds, each on the same 36 nm jog, show that the
router makes this shape about once in a hundred windows. Routing each net
again once a draw has found it cannot reach the windows that no draw takes.
A route-stage search for the jog itself over the whole die would, and is
not built.

3. Release Build
================

Runs W9 and W10 are ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, each
in a fresh clone with an empty build folder. W9 took commit 857168b. Its
frozen layout came out with the DEF content of the development build (SHA-256
compared), and its own checks passed, but its frozen sign-off failed the
port_buffers item of the electrical check on ``res_ready``, whose placement
buffer a rebuilt cone of the route stage's repair had taken in. W9 was stopped
in that sign-off. W10 took commit 56efef1, whose route stage buffers such a
port again, and ran for 1 h 57 min to exit 2. Its frozen layout and its ECO
came out with the DEF content of the development build (SHA-256 compared),
every own check and bad input passed as meant, and the frozen block's
sign-off ended as below, so make stopped before the ECO's sign-off.

::

    FAIL  drc          3 of 4 items passed, 3442 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                 direction perpendicular to the M1 length' at (246.32, 98.42) in gse
    FAIL  clocks       14 of 16 items passed, 4136 s
            fail slew/func/TT: 74.003 ps (at most 60), u_visited.last_valid$_DFF_P_/CLK; 4 of 17627 pins over
            fail slew/shift/TT: 74.003 ps (at most 60), u_visited.last_valid$_DFF_P_/CLK; 4 of 17627 pins over
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL gse (not signed off): 25 passed; failed: drc, clocks; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record

The marker lies on the jog of net ``_007354_``, which the route stage had
routed again for draw 1 of R8C. The second pass drew the same shape there.
The clock pins over 60 ps are four leaves of one net in the visited table's
corner. The ECO's sign-off then ran in the same checkout as ``make
signoff-eco SIGNOFF_FLAGS=--record`` (run W10S, 1 h 19 min), followed by
``make power-breakdown power-image``. It ended as below. The ECO keeps the
marker, and its clock-leaf step brought the four pins down to one at
63.9 ps. The goal ``cell_power_mw`` passed.

::

    FAIL  drc          3 of 4 items passed, 3720 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the
                 direction perpendicular to the M1 length' at (246.32, 98.42) in gse
    FAIL  clocks       14 of 16 items passed, 4761 s
            fail slew/func/TT: 63.886 ps (at most 60), u_visited.last_valid$_DFF_P_/CLK; 1 of 17627 pins over
            fail slew/shift/TT: 63.886 ps (at most 60), u_visited.last_valid$_DFF_P_/CLK; 1 of 17627 pins over
    OPEN  goals        2 of 3 items passed, 0 s
    SIGNOFF FAIL gse_eco (not signed off): 26 passed; failed: drc, clocks; open: goals; not applicable:
        antenna, rebuilt, levels, faults, record

Draw 2 of the same ECO (run D8) had not judged this marker, though its
window list covers the spot, so the two runs differ in how the window clips
it; that was not looked into.

4. Power
========

The power of the workload run at the typical corner is given below for the
frozen layouts R7 (run W8) and R8 (run W10) and the hand-off layouts of
releases 1.1 (run W8S) and 1.2 (run W10S), by the groups that sign-off
reports. Standard cells are ``power_mw`` less ``macro_power_mw``, the figure
of the goal ``cell_power_mw``.

========================== ========= ========= ========= ==========
Group (mW)                 R7, W8    R8, W10   1.1, W8S  1.2, W10S
========================== ========= ========= ========= ==========
Total                          62.38     54.64     62.68     54.95
SRAMs                          37.42     37.37     37.46     37.41
Standard cells                 24.96     17.27     25.22     17.54
Clock (tree and gates)          8.86      8.44      8.95      8.52
Sequential (registers)         11.03      4.02     11.04      4.03
Combinational                   5.07      4.81      5.23      4.99
Leakage, within the above       0.34      0.50      0.34      0.50
========================== ========= ========= ========= ==========

The gates take the registers' clock pins off the free clock. The clock tree
above the gates keeps running, so the clock group falls by less than the
sequential group. The breakdown by kind and unit of the hand-off layout of
1.2, from ``make power-breakdown`` on run W10S, is given below beside that
of 1.1 (run PW1).

``make power-breakdown`` on run W10S stopped with ``cannot classify cell clockgate$_1: a gate without a
unit prefix``, because the clock gates that synthesis adds carry no unit in their names. The breakdown
of release 1.2 by kind and unit is therefore not given, and the script is listed as open.

``make power-image`` on the activity of W10S drew the picture below. Of the
17,627 registers, 16,845 are behind the 1,936 gates and saw 12.3% of the
clock edges on average, and 782 run free, 525 of them the arrival flags of
the staging unit that section 13.2 of the specification held back.

.. figure:: ../doc/images/gse_gated_release12.png

   Registers of the release 1.2 hand-off layout by unit and clock gating (run W10S)

5. Timing
=========

Sign-off's worst slacks of the hand-off layout are +38.3 ps of setup at SS and +13.6 ps of hold at FF, against
+19.6 ps and +14.3 ps in release 1.1 (W8S). The five worst paths of each
check are listed below, from ``scripts/worst_paths.tcl`` on the hand-off DEF
with the parasitics that W10S extracted. The setup paths are the distance
arrays' product paths, as in release 1.1, and the hold paths are scan inputs
of the functional mode. The extraction of the ECO's own views
(``build/eco/final``) read the worst setup path 13.7 ps lower, on the result
list's compare.

======= ====== ====================================== ============================================ ==========
Check   Slack  Start                                  End                                          Unit
======= ====== ====================================== ============================================ ==========
Setup   38.3   u_distance.u_array1.operand_vector[1]  u_distance.u_array1.product[1][16]           u_distance
Setup   38.8   u_distance.u_array0.operand_vector[8]  u_distance.u_array0.product[8][16]           u_distance
Setup   39.6   u_distance.u_array0.operand_vector[6]  u_distance.u_array0.product[6][16]           u_distance
Setup   39.9   u_distance.u_array1.operand_vector[8]  u_distance.u_array1.product[8][16]           u_distance
Setup   40.1   u_distance.u_array0.operand_vector[13] u_distance.u_array0.product[13][16]          u_distance
Hold    13.6   u_staging.buffer_slot[1][9]            u_staging.second_slot[4]/SI                  u_staging
Hold    13.6   u_distance.beat0_sum[1]                u_distance.u_array0.operand_query[13][6]/SI  u_distance
Hold    13.7   u_staging.buffer_slot[1][10]           u_staging.second_slot[5]/SI                  u_staging
Hold    14.4   u_visited.fifo_data[2][11]             u_visited.fifo_count[0]/SI                   u_visited
Hold    14.8   u_visited.fifo_data[1][1]              u_visited.fifo_count[2]/SI                   u_visited
======= ====== ====================================== ============================================ ==========

Setup at SS went from +19.6 ps in release 1.1 to +38.3 ps, and hold at FF from +14.3 ps to +13.6 ps. No setup slack was given up for power. Hold lost 0.7 ps on the scan inputs of the functional mode, whose clock arrives through a gate at one end and free at the other, and stays positive at sign-off.

6. Metal Fix on the Hand-off Layout
===================================

``make meco-patches`` ran in the development checkout on R8's hand-off
layout, whose DEF has the content of W10's (SHA-256 compared). Patch A took
2 XOR2x1 spares on 7 nets and passed every check of the fix (spares, report,
masks, proof against the patched synthesis, bench test, slack +38.3 ps and
+13.6 ps). Patch B stopped at the spare map: the patched synthesis had gated
96 bits of ``u_nbr_list.queue_kind`` otherwise than the released one, and
the difference took their hold multiplexers as 97 changed endpoints with 170
gates, for which no cluster had the spares. The difference now compares a
register by what it holds after the clock, its data where its gate's enable
is high and its own value elsewhere (commit 959898a). Patch B then changed 1
endpoint with 11 gates and the new flop, took 24 spares (2 AO22x1, 1
DFFHQNx1, 5 INVx1, 12 NAND2x1, 3 NOR2x1, 1 OAI22x1) on 55 nets, and passed
the spare, report, mask, bench and slack checks (+38.3 ps, +13.6 ps). Both
patches are proved equal to the patched synthesis and to the patched RTL
(EQUIVALENT, exit 0), the bad patch stops at the spare map, and the other
bad inputs fail as meant. No net beside the touched ones was rerouted.

============================= ============== ==============
Figure                        Patch A        Patch B
============================= ============== ==============
Spares                        2              24, 1 flop
Nets touched                  7              55
Other nets rerouted           0              0
Proof against synthesis       EQUIVALENT     EQUIVALENT
Proof against patched RTL     EQUIVALENT     EQUIVALENT
Slack, setup and hold         +38.3, +13.6   +38.3, +13.6
============================= ============== ==============

Patch A's masks that differ from the hand-off GDS are M1 to M7 and V1 to V6,
with 526 metal pieces of 4.4 um2 in all (``build/meco/A/mask_report.txt``).
Patch B's are the same thirteen layers, with 2,337 metal pieces of 22.3 um2
(``build/meco/B/mask_report.txt``). The base layers, M8, M9 and their cuts
are the same in both.

7. Not Run and Open
===================

* ``make meco-patches`` did not run as one command in W10's clone, and patch
  B's whole sign-off (``signoff/gse_meco.toml``) and ``signoff run
  --release`` on the three configurations were not run on release 1.2.
* The frozen layout R8 and its ECO fail sign-off's drc check on one marker
  and its clocks check on four and one clock pins at TT (section 3), and
  draw 2 found one more marker (section 2).
* ``make power-breakdown`` does not classify the clock gates that synthesis
  adds, so the unit breakdown of release 1.2 is not given (section 4).
* The starting utilization of R8 is 50.92% against 52%, listed as open.
