.. ============================================================================
.. r11_release14.rst : layout R11 and release 1.4
.. ============================================================================

==================================================
Run Record: R11 and Release 1.4
==================================================

1. Change
=========

Release 1.4 recovers the area that the layout stages add to the synthesized
netlist of release 1.3. The RTL, the locked testbench and its cases, the
synthesis script, the constraints and the outline are those of release 1.3,
so the synthesized netlist (72,106 cells, 11,343.0 um2) and its 52.00%
starting utilization are unchanged. Release 1.4 is commit 0b84a9f. Its flow
changes are in commits 6c73bb5 to 0b84a9f, the hand-off models in 0d34eab
and the layout account in 1c6fcc9 and b70bd3d:

* Each SRAM clock pin is planned to lead the registers of its leaf, the heap
  SRAMs by -15 ps and the others by 50 ps at SS (section 4.1).
* The scan chains are ordered again by clock leaf once the tree stands
  (section 4.2).
* Hold repair uses the kit's hold cells and RVT buffers alone, at a margin of
  15 ps set from the flow-to-sign-off hold correlation of R10 and its ECO
  (section 3).
* The scan enable and the port budgets are timed during the repairs from the
  mean clock arrival, on the repairs' own wires (section 4.3).
* The placer weights nets by timing but no longer buffers or sizes cells, the
  xp and x1p cells are free in the layout but for the families that the kit
  update bans, and the partial blockages beside the SRAM pin edges are
  removed (section 4.4).
* The design rules are repaired again after hold repair, since the hold cells
  are weak drivers (section 5, trial R11F).
* The hand-off models carry the block's derates and clock uncertainty in
  every arc (section 8).

The frozen layout is R11, and its kit-update ECO is the hand-off layout.

2. P1: The Account
==================

``scripts/layout_account.py`` (``make account``, part of ``make signoff``)
counts every instance that the layout adds to the synthesized netlist and its
area, by class, from the synthesized netlist, the floorplan DEF after the
scan swap, the routed DEF and the ECO's DEF. A class follows from the name
that the tool gives a new instance, and a hold cell takes the kind of
endpoint that it reaches through further hold cells, or through logic where
it feeds logic. An added instance that fits no class, or an account that
does not reconcile with the layout's cell count and area, fails the script
(bad cases in ``tests/cases/layout_account_bad``, ``make check-bad``). The
scan swap counts the area of each scan flop over the flop it replaced, at the
flop's first scan master; later resizing of scan flops is a size change of
setup repair.

2.1 Frozen Layouts
------------------

The account of R10 (release 1.3) and R11 (release 1.4) is given below by
class, as ``make account`` printed it (``build/account/account.txt``; R10's
from the release 1.3 clone's DEFs). Both reconcile exactly with the
layouts' 103,510 and 87,018 logic cells and 15,436.53 and 14,015.49 um2.

==================================  ==========  ===========  ==========  ===========
Class                               R10 cells   R10 um2      R11 cells   R11 um2
==================================  ==========  ===========  ==========  ===========
Scan swap (flops swapped)           17,623      +1,284.72    17,623      +1,284.72
Hold, SRAM inputs (heap)            2,484       +203.42      905         +56.07
Hold, SRAM inputs (others)          3,485       +294.30      239         +15.27
Hold, scan inputs                   8,687       +656.32      1,325       +78.60
Hold, register D pins               4,613       +386.94      2,593       +185.83
Hold, scan enables and ports        70          +6.73        1           +0.06
Design-rule repair                  305         +27.79       2,889       +294.75
Setup repair, buffers               7,855       +539.49      1,790       +119.57
Setup repair, rebuilt logic         1,346       +137.78      2,144       +182.75
Setup repair, size changes          (3,130)     +48.48       (14,085)    -49.06
Setup repair, Vt swaps              (16,002)    0            (14,228)    0
Clock tree                          3,070       +509.60      3,084       +515.52
Spares, ties and port buffers       2,140       +201.67      2,140       +192.14
Synthesized cells removed           -2,637      -203.67      -2,184      -203.68
Total                               +31,418     +4,093.55    +14,926     +2,672.51
Beyond the scan swap                +31,418     +2,808.83    +14,926     +1,387.79
==================================  ==========  ===========  ==========  ===========

The cell counts of the total are new instances less removed ones, and the
counts in brackets keep their instance. Beyond the scan swap, the layout of
R11 adds 47.5% of R10's instances and 49.4% of its area. The hold cells fell
from 19,339 (1,547.70 um2) to 5,063 (335.82 um2), the setup and design-rule
repairs from 753.54 to 548.00 um2, and the clock tree, spares, ties and port
buffers stayed. The masters and threshold voltages of every class are in
the account's own table, whose lines for R11 follow.

::

    =============================== ====== ========= ====== ===== ===== ====== ============================================================
    Class                            Cells  Area um2      R     L    SL   SLVT Masters
    =============================== ====== ========= ====== ===== ===== ====== ============================================================
    Scan swap                       17,623 +1,284.72
      flops swapped to scan flops   17,623 +1,284.72 17,300   250    73   0.4% SDFHx1_R 17,299, SDFHx1_L 248, SDFHx1_SL 59 and 4 more
    Hold cells                       5,063   +335.82
      register D pins                2,448   +174.41  2,448     0     0   0.0% HB1xp67_R 1,355, HB3xp67_R 501, HB2xp67_R 304 and 1 more
      scan inputs                    1,325    +78.60  1,325     0     0   0.0% HB1xp67_R 1,249, HB2xp67_R 66, HB4xp67_R 5 and 1 more
      SRAM inputs (heap)               835    +51.20    731    25    79   9.5% HB1xp67_R 663, BUFx2_SL 79, HB2xp67_R 54 and 2 more
      register D pins via logic        145    +11.42    145     0     0   0.0% HB3xp67_R 55, HB1xp67_R 51, HB4xp67_R 27 and 1 more
      SRAM inputs (other) via logic    136     +9.19    136     0     0   0.0% HB2xp67_R 74, HB1xp67_R 57, HB3xp67_R 3 and 1 more
      SRAM inputs (other)              103     +6.08    103     0     0   0.0% HB1xp67_R 98, HB2xp67_R 5
      SRAM inputs (heap) via logic      70     +4.87     70     0     0   0.0% HB1xp67_R 45, HB3xp67_R 13, HB4xp67_R 8 and 1 more
      ports via logic                    1     +0.06      1     0     0   0.0% HB1xp67_R 1
    Design-rule repair               2,889   +294.75
      load_slew buffers              2,765   +281.73  1,914   358   493  17.8% BUFx3_R 493, BUFx4_R 411, BUFx5_R 382 and 29 more
      fanout buffers                   124    +13.02     14    10   100  80.6% BUFx3_SL 47, BUFx6f_SL 32, BUFx2_SL 11 and 14 more
    Setup repair                    32,247   +253.25
      Vt swaps                      14,228     +0.00  2,032 8,529 3,667  25.8% SDFHx1_L 1,947, AO32x1_L 1,789, AO32x1_SL 1,190 and 115 more
      size changes                  14,085    -49.06  8,861 2,907 2,317  16.5% INVxp33_R 4,522, INVxp67_R 945, INVxp67_L 794 and 177 more
      remap cells                    2,144   +182.75    760   234 1,150  53.6% INVxp33_R 116, AOI21xp5_SL 94, NAND2xp5_SL 88 and 160 more
      rebuffer cells                 1,790   +119.57    698   319   773  43.2% INVx2_SL 179, INVx1_R 160, INVx1_SL 158 and 41 more
    Clock tree                       3,084   +515.52
      other buffers, below gates     1,961   +233.48      0     0 1,961 100.0% BUFx4f_SL 1,923, BUFx12f_SL 29, BUFx8_SL 9
      leaf buffers, below gates        798   +208.93      0     0   798 100.0% BUFx12f_SL 793, BUFx8_SL 4, BUFx4f_SL 1
      leaf buffers, above gates        221    +55.75      0     0   221 100.0% BUFx12f_SL 193, BUFx8_SL 26, BUFx24_SL 1 and 1 more
      SRAM buffers, above gates         60     +8.46      0     0    60 100.0% BUFx4f_SL 50, BUFx12f_SL 10
      other buffers, above gates        37     +7.49      0     0    37 100.0% BUFx12f_SL 21, BUFx4f_SL 14, BUFx8_SL 2
      SRAM buffers, below gates          7     +1.40      0     0     7 100.0% BUFx12f_SL 4, BUFx4f_SL 3
    Ports, spares and ties           2,140   +192.14
      spare cells                    1,200   +135.07      0 1,200     0   0.0% NAND2x1_L 192, NOR2x1_L 192, INVx1_L 144 and 10 more
      port buffers                     792    +50.59    743    44     5   0.6% HB1xp67_R 523, BUFx2_R 144, HB2xp67_R 62 and 9 more
      tie cells                        148     +6.47      0   148     0   0.0% TIELOx1_L 147, TIEHIx1_L 1
    Removed                          2,184   -203.68
      synthesized cells              2,184   -203.68    889   359   936  42.9% INVx1_SL 224, INVx1_R 217, BUFx2_R 158 and 121 more
    =============================== ====== ========= ====== ===== ===== ====== ============================================================

2.2 ECO
-------

The ECO's account counts what it changes in its frozen layout. The kit
update replaces the banned cells that synthesis placed (INVx1 in SLVT in
place, AOI211x1 and AOI221x1 split into two cells), and the repairs under
the scaled capacitance add the rest.

==================================  ==========  ===========  ==========  ===========
Class                               R10 ECO     um2          R11 ECO     um2
==================================  ==========  ===========  ==========  ===========
Hold cells                          228         +16.74       220         +12.85
Design-rule repair                  6           +0.45        3           +0.31
Banned cells split                  98          +12.10       94          +11.39
Banned cells replaced in place      (1,844)     +0.69        (1,664)     +0.39
Size changes and Vt swaps           (714)       +11.91       (301)       +1.90
Removed (banned cells split)        -49         -8.84        -47         -8.57
Total                               +283        +33.05       +270        +18.25
==================================  ==========  ===========  ==========  ===========

3. Hold Margin
==============

The flow's hold repair aims at a margin over the 8 ps uncertainty on global
routes. For every endpoint under 40 ps of hold slack at FF, the slack on
global routes of each routed database was read again in a scratch session
(global route, global-route parasitics, functional mode), and compared with
sign-off's slack on the routed layout with sign-off's FF parasitics
(W12 for R10, W12S for its ECO). Sign-off less the flow estimate, in ps:

========================  =======  =======  ======  ======  ======  ======
Endpoints                 Count    Worst    0.1%    1%      Median  Best
========================  =======  =======  ======  ======  ======  ======
R10, all                  18,444   -12.5    -8.5    -4.8    -0.3    +14.2
R10, estimate under 26    6,700    -7.9     -6.6    -3.8    -0.2
ECO of R10, all           17,788   -15.6    -8.3    -4.9    -0.3    +12.0
ECO of R10, under 26      5,879    -8.4     -6.6    -3.7    -0.3
========================  =======  =======  ======  ======  ======  ======

The endpoints that the repair leaves near its margin are those whose
estimate lies under 26 ps with the margin of 20 ps of release 1.3. Sign-off
read them at most 8.4 ps lower. Hold inside a block reads up to 6 ps worse in
flat timing at a top, so the margin is 15 ps: a layout's worst endpoint then
reads at least +6.6 ps in the block's own sign-off and keeps about +0.6 ps in
flat timing at a top. R11 read +12.5 ps (W13) and its ECO +13.3 ps (W13S). The endpoints further
from the margin correlate worse (down to -15.6 ps), but they keep more slack
than they lose. 16,463 of R10's 18,444 endpoints under 40 ps were scan inputs.

4. P2 to P4: Causes and Fixes
=============================

4.1 P2: SRAM Inputs
-------------------

Cause. Since release 1.2.1 each SRAM clock pin hangs on a BUFx12f of its own
beside the driver of its nearest register leaf, fed by the same net, so it
arrived after the registers of that leaf by the buffer and its wire. In
sign-off of R10 (W12 parasitics, read again in a scratch session) the SRAM
clock pins arrived at 301 to 334 ps at SS against about 280 to 290 ps at the
registers of the worst paths, and the fakeram's 50 ps input hold was met by
padding: 5,969 hold cells at SRAM inputs, directly or through logic, of which
2,484 at the heap SRAMs. The slack of the paths into and out of each SRAM in
that session was:

===============================  ==========  ===========  ============
SRAM                             Clock, SS   Into, SS     Out of, SS
===============================  ==========  ===========  ============
Heap levels 4 to 7               317-321 ps  52 to 75 ps  430 to 468 ps
Neighbor list                    310 ps      170 ps       741 ps
Query buffer                     309 ps      468 ps       803 ps
Vector staging (four)            301-304 ps  166 to 327   717 to 784 ps
Visited table (four)             326-334 ps  170 to 251   643 to 681 ps
===============================  ==========  ===========  ============

Fix. The paths out of every SRAM keep over 400 ps, so a clock that leads
costs nothing there. The clock stage moves each SRAM's buffer up its leaf's
branch, never past the clock gate of its unit, to the net that puts the pin
nearest a planned lead over the leaf's registers at SS: 50 ps for the
staging, query, list and visited SRAMs, about the 39 ps at FF that a
register's clock-to-output leaves short of the hold and the margin, and
-15 ps for the heap SRAMs, whose inputs had 52 ps of setup at SS with their
clock about 35 ps behind. The reached leads are in the floorplan notes,
section 6. The latency is that of the routed tree, timed in sign-off with
propagated clocks, and nothing is written into the constraints for it.

Result. Hold cells at SRAM inputs fell from 5,969 to 1,144 (heap 905,
others 239), in the account of R11. The leads that the chains reached are in
the floorplan notes, section 6. The visited banks 2 and 3 reached only 10
and 4 ps with six stages, so their inputs keep some padding.

4.2 P3: Scan Inputs and Hold Cells
----------------------------------

Cause. Of R10's 19,339 hold cells, 8,687 stood on scan inputs. The chains
were stitched by location before the tree, and 12,158 of the 17,599 shifts
from flop to flop crossed from one clock leaf to another. A scan input's
hold slack is the clock-to-output of its predecessor (about 33 ps at FF with
the early derate) less the skew and the 8 ps uncertainty, so at a margin of
20 ps every crossing with more than about 5 ps of skew took padding. The
hold repair padded with BUFx2 and BUFx4, since the stock don't-use list barred
every xp cell and with them the kit's hold cells HB1xp67 to HB4xp67. Its
margin of 20 ps dated from run R1.

Fix. The clock stage orders each chain again by clock leaf (floorplan notes,
section 7), which leaves 4,016 crossings of 12,189. Hold repair pads with the RVT hold
cells and RVT buffers alone (LVT and SLVT buffers are kept out of it), and
the don't-use list keeps out only what has a written reason (floorplan
notes, section 10). The hold margin is 15 ps (section 3).

Result. Hold cells on scan inputs fell from 8,687 to 1,325, on register D
pins from 4,613 to 2,593, and all hold cells from 19,339 (1,547.7 um2) to
5,063 (335.8 um2).

4.3 Scan Enable and Port Budgets
--------------------------------

The repairs leave the scan enable free, so that its tree and the shift paths
are repaired too. Until release 1.3 the flow gave it an input delay of 0 at
the clock's edge on the port, while the shift constraints give it at the
mean clock arrival. In R10's clock stage its hold paths therefore missed by
up to 182 ps, which sign-off never sees, and took padding before the repair
gave up. Since release 1.4 the flow uses the same reference as the
constraints. The first trial of R11 (R11A) then showed a second gap of the
same kind: the register pin from which the port budgets count is picked when
the constraints are read, and the flow read them before any wire was
estimated. On the global routes that pin stood 37 ps after the mean, so the
flow read the hold of ``scan_in[4]`` into its chain's first flop as +18.6 ps
where the extracted view read -0.3 ps. The clock and route stages and the
ECO now read the constraints again on the wires that their repairs use. In
R11 the frozen flow's extracted views read +11.9 ps of hold at FF without
the ports' driving cells and +13.5 ps with the full constraints, in a
scratch session on the views' parasitics.

4.4 P4: Setup and Design-Rule Repair
------------------------------------

Cause. The placer's timing mode buffered and sized at the overflow of a rough
placement, and kept those cells: 7,855 buffers (539.5 um2) in R10, and the
repairs after placement sized 3,130 cells and rebuilt 1,346 cones of logic on
top. In trial T6, with the placer's own buffering kept, it added 7,473 buffers.

Fix. The placer weights nets but changes no cell, and the repairs after
placement work on the finished placement. With the xp and x1p cells free
they also size cells down (4,522 inverters to INVxp33).

Result. In R11 the slew repair adds 2,765 buffers (281.7 um2) and setup
repair 1,790 buffers (119.6 um2), 2,144 rebuilt cells (182.8 um2) and size
changes that save 49.1 um2. Setup and design-rule repair together fell from
753.5 um2 to 548.0 um2. Of the 2,765 slew buffers, 724 form the tree of
``scan_en`` to the 17,623 scan flops and 1,805 synthesis gates, which in
R10 the placer's own buffers built, and 1,286 follow synthesized gates,
which synthesis sized without wires. The register groups behind most of the
rest are ``u_query.beat_data`` (100, the query broadcast to the lanes),
``u_fetch.head_data`` (92), ``u_results.offer_q_key`` (69) and the heap's
stage registers (77). These
are the costs of nets that span the block, which only a netlist with the
wires in view would avoid, and synthesis is unchanged in this release.

4.5 Classes Not Cut
-------------------

* Scan swap (17,623 flops, 1,284.7 um2): the 24 chains of the requirements.
* Clock tree (3,084 buffers, 515.5 um2, all SLVT): 1,923 BUFx4f roots, one
  below each of the 1,805 synthesis gates and their splits, 793 BUFx12f
  leaf drivers of clusters of at most 16 sinks within 30 um, which keep the
  clock pins within 60 ps at TT on the resistive signal layers with the ECO's
  10% (floorplan notes, section 6), and the 53 BUFx4f of the SRAM clock
  chains. A gate that drives its registers straight gave 75 to 98 ps at SS
  in release 1.3's trials.
* Spares (1,200 cells, 135.1 um2), required for the metal fix, and their 148
  tie cells.
* Port buffers (792, 50.6 um2): every switching port gets one, so that no port
  drives or loads logic straight.

4.6 Floorplan
-------------

The partial blockages of 4 um at 50% density along each SRAM pin edge are
removed, since the hold cells at the SRAM inputs fell to under a fifth. The
channels keep their widths for the pin escape routing. The outline, pins,
grid pitch and SRAM places are those of release 1.3.


5. Trials
=========

Each trial below is the flow from the floorplan (or the stage named) to
detailed routing of the same synthesized netlist, at 8 threads unless
stated, judged at global route and by a first count of the routed DEF by
name prefix (which counts the scan swap at the final masters, so its area
reads 1,300 um2 instead of the account's 1,285). Net area is all that the
layout adds, less the synthesized cells that it removes, scan swap included.
Every trial that reached detailed routing routed with 0 violations.

=====  ==========================================================  =================  ==========  ===========
Trial  Change                                                      GR setup           Hold cells  Net area
=====  ==========================================================  =================  ==========  ===========
R10    release 1.3                                                 +18.4 ps           19,339      4,093.5 um2
T2     RVT hold cells, hold margin 14 ps, scan enable from the     +18.6 ps           8,302       3,092.3 um2
       mean clock arrival
T1     T2 with xp and x1p cells free (4 threads)                   +18.4 ps           8,800       2,962.9 um2
T3     T2 with SRAM clock leads                                    +21.5 ps           7,866       3,026.2 um2
T4     T3 with xp cells free, placer without its own buffering,    +6.9 ps            7,571       2,779.4 um2
       port buffer named
T5     T4 without the SRAM pin-edge blockages                      +11.3 ps           6,391       2,721.3 um2
T6     T5 with the placer's own buffering                          +20.2 ps           7,903       2,877.6 um2
T7     T5 with scan chains ordered by clock leaf                   +19.8 ps           4,076       2,585.9 um2
T8     T7 with power recovery after the clock tree's repairs       +19.8 ps           no change   no change
T9     T7 with power recovery after global route's repairs         +19.8 ps           no change   no change
T10    T7 with setup repair held to the cells of failing paths,    -302.5 ps (place)  stopped     stopped
       at placement
R11A   T7 with hold margin 15 ps                                   +16.1 ps           not read    see text
R11B   R11A with the constraints read on the wires and the SRAM    +11.6 ps           not read    see text
       leads through chains of buffers
R11C   R11B with each chain's first and last flop kept             +20.9 ps           4,393       2,604.9 um2
R11D   R11C with the xp AOI and OAI gates kept out                 +11.2 ps           5,317       2,768.8 um2
R11E   R11C with the banned xp families kept out                   +22.9 ps           4,838       2,654.9 um2
R11F   R11E with the SRAM chains spread along their way            +25.1 ps           5,019       2,665.2 um2
R11    R11F with the design rules repaired after hold repair       +24.1 ps           5,063       2,672.5 um2
=====  ==========================================================  =================  ==========  ===========

T1 showed that the xp and x1p cells route clean, so they are free. T4 to T6
show that the placer's own buffering at a rough placement costs 157 um2 more
than the repairs after placement need, for 9 ps of setup at global route.
The power recovery of T8 and T9 changed no cell, and T10 left the placement
stage 302 ps short, so neither serves the SLVT share (section 6).

The reset tests of the top-level bench on the routed netlist from random
starts (``scripts/gate_random.py``) failed on T3, T5 and T7, whose SRAM
clocks were fed from the upper net of their branch directly. T3 and T5 hung
in the core reset test, and T7 gave wrong list and vector requests in all
three. In that simulation, which has no delays, an SRAM clocked through
fewer cells than the registers that read its output changes that output
before they are clocked. R11B takes each lead through a chain of buffers, one
for each stage moved up, and the same tests pass on it and on R11.

R11A to R11D were routed and extracted in the development build. The
frozen flow's final session times the views from the constraints without
their driving cells, so its port paths read lower than sign-off's, and the
figures below come from that session unless said. R11A read -0.3 ps of hold
at FF at ``scan_in[4]``, where the flow's global-route view had read +18.6 ps:
the port budgets counted from a register pin picked before any wire was
estimated, which stood 37 ps after the mean on the global routes (section
4.3). R11B read -9.3 ps at SS at ``scan_in[12]``, whose chain had a new first
flop far from the input buffer that placement had put beside the old one.
Neither was timed with the full constraints before its database was
overwritten. R11C keeps each chain's first and last flop and read +7.6 ps at
FF and +14.3 ps at SS. Its kit-update ECO stopped at the replacement stage:
779 banned cells of the xp AOI, OAI, A2O1A1 and O2A1O1 families and SLVT xp
inverters, which the repairs had chosen once the xp cells were free, have no
replacement template. R11D keeps every xp AOI and OAI gate out of the
repairs; its ECO completed, with +4.8 ps of hold at FF and +8.2 ps of setup
at SS under the full constraints, but its area beyond the scan swap rose to
1,484 um2. R11E keeps out exactly the families that the kit update bans.
Its SRAM chains' buffers stood at the SRAM buffer, so the upper net of a
chain that moved six stages up reached across the die, and the clock
stage's wire length repair put a BUFx6f in RVT on that trunk, above 736
leaves. R11F spreads each chain's buffers from the upper net's driver to
the SRAM buffer, and its clock tree holds clock buffers alone. R11F's
sign-off, started in a clone of its commit, failed electrical on three HB1xp67
hold cells at SS (up to 425 ps of slew against the kit's 320 ps), the worst of
them driving a heap SRAM data pin 60 um away, and was stopped. R11 repairs
the design rules again after hold repair in the clock and route stages, and
hold after that: the same scratch check reads no slew or capacitance
violator on R11 or its ECO, and +13.5 and +13.9 ps of hold at FF with the
full constraints.

6. SLVT Share
=============

Release 1.3 raised the SLVT share to 15.2% of R10's cells, which its record
left unanalysed. The account gives the SLVT cells of each class:

====================================  =========  =========
SLVT cells by class                   R10        R11
====================================  =========  =========
Clock tree (SLVT by choice)           3,070      3,084
Setup repair, Vt swaps                4,449      3,667
Setup repair, size changes            1,162      2,317
Setup repair, rebuilt logic           869        1,150
Setup repair, buffers                 2,073      773
Design-rule repair                    80         593
Hold cells, scan flops, port buffers  478        157
Synthesized cells left as they were   3,603      3,258
Total                                 15,784     14,999
Share of the logic cells              15.2%      17.2%
====================================  =========  =========

The SLVT count fell by 785, but the share rose by 2.0 points, because the
RVT hold cells fell by about 14,000. The clock tree is SLVT by choice, for the
latency and the slew of its leaves. By unit, the heap holds 9,955 of the
14,999 (31.9% of its 31,181 cells), the distance arrays 12.4%, and every other
unit 6 to 10%. The heap's stages compare and forward keys between operations
in flight, and its paths into the heap SRAMs and between its stages are the
tightest of the block, so the setup repair swaps their cells to SLVT.

Two ways of recovering SLVT where setup did not need it were tried. Power
recovery after the clock tree's repairs (T8) and after global route's (T9)
changed no cell in this flow. Setup repair held to the cells of failing
paths at placement (T10) left the placement 302 ps short and was stopped.
No SLVT was recovered, and the share stays within the limit of 28% with
10.8 points to spare.

7. Sign-off
===========

7.1 Release Runs
----------------

Run W13 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` as one command
in a fresh clone of 0b84a9f with an empty build folder. It built R11 and its
ECO, ran the own checks on both (layout, M1 wires, spares, scan shift through
all 24 chains, clock gates, four-state reset, cell count with the SLVT share,
gate-level reset tests from random starts, the bad cases of each, the
account, the ECO's change count and banned cells), the hand-off views, the
whole sign-off of ``gse`` and then of ``gse_eco`` (W13S), and the power
breakdown, and ended with exit 0 in 8,804 s (2 h 27 min). ``signoff lock``
passes on the release commit.

::

    SIGNOFF OPEN gse (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gse_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN gse_meco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============  ==============  ==============  ==============
Figure                          R10, W12        R11, W13        ECO of R10,     ECO of R11,
                                                                W12S            W13S
==============================  ==============  ==============  ==============  ==============
Setup, func, SS                 +38.0 ps        +34.5 ps        +36.9 ps        +33.3 ps
Hold, func, FF                  +12.8 ps        +12.5 ps        +13.6 ps        +13.3 ps
Setup, shift, SS                +1,193.5 ps     +1,189.0 ps     +1,192.4 ps     +1,187.8 ps
Clock pin slew, TT              25.8 ps         20.5 ps         27.6 ps         21.6 ps
Clock skew, clk_core            62.3 ps         30.5 ps         67.3 ps         31.5 ps
Standard-cell power             15.08 mW        14.66 mW        15.34 mW        14.88 mW
Static IR drop, worst rail      1.86%           1.34%           1.88%           1.34%
Placed logic cells              103,510         87,018          103,793         87,288
Cell area                       15,436.5 um2    14,015.5 um2    15,469.6 um2    14,033.7 um2
SLVT share                      15.2%           17.2%           13.6%           15.4%
Wire length                     999,728 um      979,054 um      1,002,531 um    979,314 um
==============================  ==============  ==============  ==============  ==============

The ECO replaced 1,799 banned cells (1,664 in place, 47 split into 94) and
changed 526 other cells, 0.61% of R11's logic cells, with the 1,200 spare and
tie cells unchanged; ``check-banned`` finds no banned master. Static IR drop
fell by half a point, since the cells that switch with the data are fewer and
the clock skew halved. The bench gives 41,081 cycles and 383.2 M candidates/s
on the same RTL.


7.2 Timing Against Release 1.3
------------------------------

The five worst setup endpoints at SS of each layout are given below from
sign-off's tables (``scripts/worst_endpoints.py``), with the same endpoint's
slack in release 1.3. Each was split into clock, cell and wire delay with
sign-off's parasitics on both layouts (``scripts/path_breakdown.tcl`` and
``scripts/path_breakdown.py``), for the same start and end. Times are in ps,
R11 less R10. Clock is the change of the capture latency less the launch
latency, with the reconvergence credit, so a positive figure gives slack;
cells and wires are the change of the data path's delay, so a positive
figure costs slack.

===========  ======  ======  ==================================================================  ======  =====  =====
Layout       R11     R10     Path (``u_distance``)                                               Clock   Cells  Wires
===========  ======  ======  ==================================================================  ======  =====  =====
Frozen       34.5    70.4    ``u_array0.operand_query[13][0]`` to ``product[13][16]/D``          +13.4   +63.0  -0.3
Frozen       35.9    86.0    ``u_array0.operand_query[13][0]`` to ``product[13][17]/D``          +13.4   +74.3  -0.3
Frozen       41.1    76.9    ``u_array1.operand_vector[5][0]`` to ``product[5][16]/D``           +4.3    +46.8  -0.1
Frozen       41.2    83.0    ``u_array1.operand_query[1][0]`` to ``product[1][16]/D``            +13.9   +64.7  -0.5
Frozen       43.0    93.3    ``u_array0.operand_query[15][0]`` to ``product[15][16]/D``          +7.5    +67.6  -0.9
Hand-off     33.3    41.5    ``u_array1.operand_vector[9][0]`` to ``product[9][16]/D``           -4.9    +4.3   -0.8
Hand-off     34.2    37.5    ``u_array0.product[13][1]`` to ``group_sum[3][18]/D``               +8.6    +11.2  +0.6
Hand-off     34.6    63.8    ``u_array0.product[11][0]`` to ``group_sum[2][18]/D``               +9.0    +71.6  -0.2
Hand-off     35.5    55.2    ``u_array0.operand_query[10][0]`` to ``product[10][16]/D``          +9.4    +39.4  -0.6
Hand-off     35.9    47.7    ``u_array0.operand_vector[3][0]`` to ``product[3][16]/D``           +9.2    +20.6  -0.9
===========  ======  ======  ==================================================================  ======  =====  =====

The worst setup slack falls by 3.5 ps on the frozen layout and 3.6 ps on the
hand-off. Every one of the ten paths gives up slack against release 1.3, and
in every one the cause is cells: the multiply paths of the distance arrays
are 4 to 74 ps slower, while their wires change by under 1 ps and the clock
gives back up to 14 ps, since the reconvergence credit rose by 7 to 13 ps
with the tree's lower skew. The repairs after placement size those paths
less than the placer's own repairs did in R10, and the xp cells let them size
other cells down, but the paths keep at least 33 ps. The worst paths of R10
(``u_ctrl.best_key[2]`` to ``u_ctrl.layer[0]``) are no longer among the five.

The worst hold endpoints at FF are scan inputs and one input port, within
12.5 to 14.3 ps on both layouts, against 12.8 to 16.5 ps in release 1.3:

=========  =====  =====  ==========  ==================================================================
Layout     R11    R10    Unit        Start and end
=========  =====  =====  ==========  ==================================================================
Frozen     12.5   23.0   u_query     ``u_distance.entry_distance[7][14]`` to ``beat_data[236]/SI``
Frozen     13.6   28.7   u_distance  ``entry_id[0][20]`` to ``entry_id[1][16]/SI``
Frozen     13.7   35.5   u_distance  ``u_array0.operand_query[15][4]`` to ``operand_vector[13][1]/SI``
Frozen     13.7   25.4   u_query     ``qry_data[186]`` to ``beat_data[186]/D``
Frozen     13.9   34.6   u_heap      ``compare_q[42]`` to ``fill_state_q[1]/SI``
Hand-off   13.3   24.3   u_query     ``u_distance.entry_distance[7][14]`` to ``beat_data[236]/SI``
Hand-off   14.0   28.9   u_distance  ``entry_id[0][20]`` to ``entry_id[1][16]/SI``
Hand-off   14.0   36.3   u_distance  ``u_array0.operand_query[15][4]`` to ``operand_vector[13][1]/SI``
Hand-off   14.1   33.0   u_heap      ``entry_key_q[7]`` to ``entry_key_q[9]/SI``
Hand-off   14.3   30.6   u_id_fifo   ``g_entry[21].stored[26]`` to ``g_entry[37].stored[22]/SI``
=========  =====  =====  ==========  ==================================================================

The R10 column gives the same endpoint's slack, whose predecessor on its
chain differs, since the chains are ordered again. These endpoints sit at
the 15 ps margin less the correlation of section 3, as planned.


7.3 SRAM Clock Pins
-------------------

``scripts/clock_pins.tcl`` on sign-off's TT parasitics gives each SRAM clock
pin's arrival against the mean of its unit's register clock pins (W12 for
R10, W13 for R11, ps):

===============================  ===========  ===========  ==========
SRAM                             R10 lead     R11 lead     R11 slew
===============================  ===========  ===========  ==========
Heap levels 4 to 7               -26 to -27   -8 to -17    30 to 37
Neighbor list                    -24.8        +36.4        36.0
Query buffer                     -22.6        +32.7        40.3
Vector staging (four)            -13 to -16   +31 to +39   19 to 25
Visited table, banks 0 and 1     -37, -40     +27.3        29
Visited table, banks 2 and 3     -45, -46     +20, +18     45, 49
===============================  ===========  ===========  ==========

The report's lines for W13 follow (``pin`` lines are the three worst clock
pins of registers and SRAMs at TT, in ps).

::

    pin 48.6 u_visited.u_bank3.u_macro/clk clknet_sram_13 clkbuf_sram_13/Y BUFx12f_ASAP7_75t_SL
    pin 44.9 u_visited.u_bank2.u_macro/clk clknet_sram_12 clkbuf_sram_12/Y BUFx12f_ASAP7_75t_SL
    pin 40.3 u_query.u_ram.u_macro/clk clknet_sram_5 clkbuf_sram_5/Y BUFx12f_ASAP7_75t_SL
    gates synthesis 1805 widest 6 clockgate$_1 farthest 114.4 clockgate$_806
    gates rtl 131 widest 1469 u_heap.u_clock_gate.u_cell farthest 133.5 u_heap.u_clock_gate.u_cell
    sram u_heap.u_level4.u_macro arrival 227.0 unit registers 215.6 lead -11.4 slew 36.3
    sram u_heap.u_level5.u_macro arrival 227.9 unit registers 215.6 lead -12.3 slew 37.4
    sram u_heap.u_level6.u_macro arrival 232.4 unit registers 215.6 lead -16.8 slew 29.7
    sram u_heap.u_level7.u_macro arrival 223.7 unit registers 215.6 lead -8.1 slew 31.8
    sram u_nbr_list.u_ram.u_macro arrival 177.0 unit registers 213.4 lead 36.4 slew 36.0
    sram u_query.u_ram.u_macro arrival 181.5 unit registers 214.2 lead 32.7 slew 40.3
    sram u_staging.u_pair0_high.u_macro arrival 176.2 unit registers 215.4 lead 39.2 slew 20.0
    sram u_staging.u_pair0_low.u_macro arrival 182.8 unit registers 215.4 lead 32.6 slew 19.4
    sram u_staging.u_pair1_high.u_macro arrival 184.3 unit registers 215.4 lead 31.1 slew 23.1
    sram u_staging.u_pair1_low.u_macro arrival 181.4 unit registers 215.4 lead 34.0 slew 24.9
    sram u_visited.u_bank0.u_macro arrival 184.3 unit registers 211.6 lead 27.3 slew 29.2
    sram u_visited.u_bank1.u_macro arrival 184.2 unit registers 211.6 lead 27.4 slew 28.8
    sram u_visited.u_bank2.u_macro arrival 191.5 unit registers 211.6 lead 20.0 slew 44.9
    sram u_visited.u_bank3.u_macro arrival 193.8 unit registers 211.6 lead 17.8 slew 48.6

At TT the leads are smaller than the clock stage's plan at SS against the
leaf's own registers, since the unit's mean spans several leaves. A scratch
session on sign-off's SS and FF parasitics of R11 reads the setup slack into
the heap SRAMs at 57 to 68 ps (R10: 52 to 75), into the others at 162 to
474 ps (166 to 468), out of every SRAM at 408 ps or more (430), and the hold
slack at every SRAM input at 19.9 ps or more at FF. The worst clock pin of
a register reads 20.5 ps at TT (R10: 25.8), and the SRAM clock pins up to
48.6 ps.


8. P5: Hand-off Models
======================

The model writer leaves the derates out of the clock-to-output arcs and the
clock tree arcs, and the clock uncertainty out of every port arc, while its
setup and hold checks carry the derates. This was found by writing release
1.3's SS model with the derates, the uncertainty and CRPR removed in turn.
Each view session now measures every output's arrivals and each clock's
register arrivals with and without derates, and each port path's
uncertainty from the path itself, and ``scripts/model_derates.py`` puts
them into the writer's arcs. It stops on an arc without figures and on
figures without an arc. The ratio came out at exactly 1.05 late and 0.95
early on every arc at both corners, since no port path passes an SRAM, and
the uncertainty added is 38 and 8 ps (48 and 18 ps on ``scan_out[23]``,
which leaves a ``clk_cfg`` register). The frozen views (``flow/finish.tcl``),
the ECO and metal-fix views (``eco/finish.tcl``) and the hand-off views
(``flow/handoff.tcl``) are all written so. The test top sets the ``gse``
library cell to a derate of 1.0 and no clock uncertainty of the block, and
the integration notes, section 12, say which derates a real top applies.

Run H2 timed release 1.3's hand-off views so made at the test top: every
port group reads as in H1 to 0.1 ps, within 3.4 ps of sign-off. The writer's
own models at that top read the outputs 58 to 72 ps high at SS and 16 to 28
ps at FF, and fail (``top_model_writer``), as do three faulty inputs of the
post-step (``model_derates_plain``, ``model_derates_through``,
``model_derates_unused``).

Run H3 is ``make top-model top-model-bad THREADS=4`` in W13's clone, on the
hand-off views of R11 and the sign-off of W13S: TOP MODEL PASS, every port
group within 4.9 ps of sign-off (check's tolerance 5 ps), and every bad case
failed as expected (``top_model_arc``, ``top_model_pin``, ``top_model_writer``,
``model_derates_plain``, ``model_derates_through``,
``model_derates_unused``). The table by group is in the integration notes,
section 12.3. The whole block's worst slack behind its port drivers reads
+33.27 ps of setup and +12.28 ps of hold in the block session on the
hand-off netlist, against +33.3 and +13.4 ps in the views session.


9. Power
========

Run PW5 is the power breakdown of W13S (``make power-breakdown``, part of
``make signoff``; ``runs/pw5_power_breakdown.rst``, generated). The
standard cells take 14.88 mW in the goal ``cell_power_mw``, against 15.34 mW
in release 1.3 (PW4) and the limit of 21.4 mW. By kind, in mW:

===========================  =======  =======  ======
Kind                         PW4      PW5      Change
===========================  =======  =======  ======
Clock tree above the gates   3.522    3.759    +0.237
Clock tree below the gates   2.040    2.165    +0.125
Clock gates                  0.733    0.729    -0.004
Register clock pins          2.800    2.804    +0.004
Register data                1.210    1.219    +0.009
Combinational logic          4.746    3.923    -0.823
Leakage                      0.290    0.279    -0.011
Standard cells               15.341   14.877   -0.464
===========================  =======  =======  ======

Combinational logic takes 0.82 mW less, since the layout adds about 16,000
fewer hold and repair cells that switch with the data. The tree above the
gates takes 0.24 mW more: the 14 SRAM clocks hang from nets higher in the
tree through 53 more buffers, and those nets carry the longer wires. Leakage
falls by 0.01 mW with 785 fewer SLVT cells.

10. Metal Fix
=============

Run M9 is ``make meco-patches THREADS=8`` in W13's clone, started once the
clone's own checks, ECO and views were done, beside the frozen block's
sign-off. It ended with exit 0 in 2,709 s (45 min). Both patches were proved against
the patched synthesis and the patched RTL (eqcheck, EQUIVALENT, exit 0 in all
four proofs), timed by sign-off's slack check (+33.3 ps of setup at SS and
+13.3 ps of hold at FF in both), and their masks listed.

=======  ==================================================  =====================  ======================
Patch    Spares                                              Nets changed           Masks that differ
=======  ==================================================  =====================  ======================
A        2 XOR2x1                                            7, 0 others rerouted   M2 to M7, V1 to V6
B        12 NAND2x1, 5 INVx1, 3 NOR2x1, 2 AO22x1,            55, 0 others rerouted  M2 to M7, V1 to V6
         1 OAI22x1, 1 DFFHQNx1
=======  ==================================================  =====================  ======================

The M1 mask and the base layers are unchanged in both. The bad patch stops
at the spare map, and the mask, report and equivalence checks fail on their
bad inputs (``meco_masks_unreadable``, ``meco_bad``, ``meco_report_moved``,
``meco_equivalence_released``). Patch B's whole sign-off with ``--record``
(run W13M) ran beside the ECO's sign-off, with ``-j 4``, and ended in SIGNOFF
OPEN on the rate goal alone in 4,525 s.


11. DRC Draws
=============

Sign-off's drc check judges 116 of the die's 578 windows a draw, and
``--seed`` draws others. Draw 1 is part of each whole sign-off (W13, W13S).
Draws 2 to 5 of the hand-off layout and draw 2 of the frozen layout ran with
``signoff run signoff/NAME.toml --only drc --seed N -j 2``, each with its own
``--out``, after ``make signoff`` and partly beside patch B's sign-off (runs
D20 to D24). Every one passed with no marker. ``scripts/drc_windows.py``
counts the windows that each draw adds:

=================  ======  =====  =========================  ===================
Layout             Draw    Run    Windows, new of 116        Judged of 578
=================  ======  =====  =========================  ===================
Frozen R11         1       W13    116                        116
Frozen R11         2       D20    71                         187
Hand-off (ECO)     1       W13S   116                        116
Hand-off (ECO)     2       D21    71                         187
Hand-off (ECO)     3       D22    51                         238
Hand-off (ECO)     4       D23    23                         261
Hand-off (ECO)     5       D24    19                         280
=================  ======  =====  =========================  ===================

Each draw's report reads as below (D21, the others alike):

::

    PASS  drc          3 of 3 items passed, 1945 s
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
            note: 64131 markers lie in 15 rules that stock blocks break too, and are not judged

298 of the hand-off layout's 578 windows and 391 of the frozen layout's are
judged by no draw.

12. Not Run or Not Met
======================

* The rate goal, 383.2 M candidates/s against 400, stays open as in
  release 1.3, and every configuration ends open on it.
* No SLVT was recovered (section 6).
* The visited banks 2 and 3 reached 10 and 4 ps of SRAM clock lead against
  the plan of 50 ps, because their branch gave at most six stages to move.
* The heap SRAMs, with a lead of -15 ps, keep 905 hold cells on their inputs.
* The flow's extracted views time the ports without their driving cells, so
  their port hold reads lower than sign-off's (trials R11A to R11D). The
  flow-to-sign-off correlation of section 3 covers internal endpoints and
  ports alike, but no margin of its own is kept for ports.
* Trials T1 to T10 and R11A to R11F were judged at global route, by the
  flow's extracted views and by scratch timing sessions; only R11 and its
  ECO went through sign-off to the end. R11F's sign-off was stopped after its
  electrical check failed.
* ``signoff run --release`` on the three configurations of release 1.4 was
  not run: each needs the machine alone for 33 to 55 minutes.
* 298 of the hand-off layout's 578 drc windows and 391 of the frozen
  layout's are judged by no draw.
* M9 and W13M ran beside the sign-offs of ``make signoff``, not after it.
* The final global route of R11 left 3 tracks of overflow on 3 gcell edges,
  which detailed routing cleared with 0 violations (R10 had none).


