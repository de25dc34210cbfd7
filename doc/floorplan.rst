.. ----------------------------------------------------------------------------
.. floorplan.rst : floorplan, power grid and clocking of gse
.. ----------------------------------------------------------------------------

=========================================
Anahuac-GSE Floorplan, Power and Clocking
=========================================

1. Outline
==========

The block is one flat 2:1 rectangle. The core is sized from the first
synthesis of the RTL so that the synthesized cells and the 14 SRAMs fill 52%
of it, and the die adds a margin of 2.16 um (eight rows) on every side for
the pins and the ends of the straps. The planning estimate was 7,500 um2 of
cells, which gave a core of about 306 um by 153 um. The sizes below are those
of run R1 in ``runs/``.

=====================  ====================  ===============================
Quantity               Value                 Derivation
=====================  ====================  ===============================
Synthesized cell area  11,928 um2            run R1, before scan flops
SRAM area              16,910 um2            5 x 1,556 + 4 x 1,404 + 5 x 702
Core area              55,457 um2            (11,928 + 16,910) / 0.52
Core width             333.072 um            6,168 sites of 0.054 um
Core height            166.590 um            617 rows of 0.270 um
Die                    337.392 x 170.910 um  core plus 2.16 um on each side
=====================  ====================  ===============================

The outline is recomputed at every synthesis until RTL freeze, when it joins
the limits. Layouts R5 to R7 started at 52.36% in it. Layout R8 of release
1.2 and layout R9 of release 1.2.1 keep the frozen outline with fewer
cells, because synthesis puts clock gates in place of hold multiplexers, and
start at 50.92%.

Release 1.3 is a derivative in a smaller outline, sized the same way from
the floorplan's figures of layout R9 (specification, section 11.1). The two
outlines are compared in the following table.

=====================  =======================  =======================
Quantity               Release 1.2.1 (R9)       Release 1.3 (R10)
=====================  =======================  =======================
Core                   333.072 x 166.590 um     329.886 x 164.700 um
Sites and rows         6,168 by 617             6,109 by 610
Die                    337.392 x 170.910 um     334.206 x 169.020 um
Die area               57,664 um2               56,487 um2
Starting utilization   50.92%                   52.00%
=====================  =======================  =======================

The floorplan script places every SRAM, pin and strap from the core's edges
and the data flow, so the smaller outline needs no new coordinates. What it
gives is checked in the sections below.

2. SRAM placement
=================

The SRAMs are placed from the data flow by ``flow/floorplan.tcl``, which
finds each one by its master and instance name. Every SRAM has its pins on
its left edge on M4, so the orientation decides which side they face: R0
puts them on the west edge and MY on the east edge. No SRAM is turned by
90 degrees, because the M4 pins would then cross the M4 track direction.

The placement of layout R10 is given in the following table, with the
lower-left corner in um. The north row stands 1.872 um lower than in R9, and
every SRAM east of the heap pairs 1.59 to 3.19 um further west.

==============================  ===============  ====  =================  =============================
Instance                        Master           Ori.  Corner (x, y)      Pins face
==============================  ===============  ====  =================  =============================
u_heap.u_level4.u_macro         fakeram7_64x256  MY    4.160, 120.048     heap channel, level 5
u_heap.u_level5.u_macro         fakeram7_64x256  R0    47.410, 120.048    heap channel, level 4
u_heap.u_level6.u_macro         fakeram7_64x256  MY    81.740, 120.048    heap channel, level 7
u_heap.u_level7.u_macro         fakeram7_64x256  R0    124.990, 120.048   heap channel, level 6
u_query.u_ram.u_macro           fakeram7_64x256  R0    177.638, 120.048   west, towards the query port
u_nbr_list.u_ram.u_macro        fakeram_256x64   R0    230.286, 124.848   west, controller
u_visited.u_bank0.u_macro       fakeram_256x64   MY    248.086, 124.848   fetch channel, bank 1
u_visited.u_bank1.u_macro       fakeram_256x64   R0    272.806, 124.848   fetch channel, bank 0
u_visited.u_bank2.u_macro       fakeram_256x64   MY    290.606, 124.848   fetch channel, bank 3
u_visited.u_bank3.u_macro       fakeram_256x64   R0    315.326, 124.848   fetch channel, bank 2
u_staging.u_pair0_low.u_macro   fakeram_256x128  R0    158.306, 12.192    west, array 0
u_staging.u_pair1_low.u_macro   fakeram_256x128  R0    185.026, 12.192    west, array 0
u_staging.u_pair0_high.u_macro  fakeram_256x128  MY    202.826, 12.192    east, array 1
u_staging.u_pair1_high.u_macro  fakeram_256x128  MY    229.546, 12.192    east, array 1
==============================  ===============  ====  =================  =============================

The heap levels stand in a row flush with the north edge, in pairs whose pins
face a shared channel, with the flop levels and the admission logic below
them. The neighbor list and the visited banks stand flush with the north-east
corner, above the fetch unit. The query buffer fills the gap between the two
north rows, between the two distance arrays. The staging SRAMs stand 10 um
above the south edge, centred over the response pins, so that response beats
reach them across the port register band. The low halves face array 0 to the
west and the high halves face array 1 to the east, and the two pairs stand
back to back in the middle. A north row is placed on the M4 track grid just
below the core edge, so that its pins sit on tracks.

The north row holds 250.2 um of SRAM width in the core's 329.9 um. The gap
that the heap row and the fetch row leave for the query buffer is 68.0 um in
R10 (71.2 um in R9), which leaves 17.4 um of logic room on each side of it
for the distance arrays' operand registers. The band between the staging
SRAMs and the north row is 23.9 um tall below the heap row and 28.7 um below
the fetch row (25.7 and 30.5 um in R9), which carries the response and list
nets from the south pins to the fetch unit and the list unit.

3. Halos and channels
=====================

Rows are cut 1 um around every SRAM. The fakeram inputs need 50 ps of hold
at every corner. Until release 1.3 that hold was met by padding, about five
buffers an input next to the pin edge, and the channels and a partial
blockage along each pin edge were sized for BUFx2 padding of that count.
Since release 1.4 each SRAM clock pin is planned to lead the registers of its
leaf (section 6), so that its hold is met by clock arrival where the setup
slack into the SRAM allows. The hold cells that the layout adds at SRAM
inputs, directly or through logic, fell as the following table gives, from
the layout account of each release.

=================  ======  ======================  ======================
Master             Inputs  Hold cells, R10 (1.3)   Hold cells, R11 (1.4)
=================  ======  ======================  ======================
fakeram7_64x256    264     2,484 (four SRAMs)      905 (four SRAMs)
fakeram_256x128    138     3,485 (ten SRAMs,       239 (ten SRAMs,
fakeram_256x64     74      both masters)           both masters)
=================  ======  ======================  ======================

The strips of 4 um along each pin edge at 50% density are removed, since
the heap pair that faces one channel now takes about 28 um2 of hold cells
(mostly HB1xp67 and HB2xp67, 0.058 and 0.073 um2) in place of 192 um2. The channel
widths stay, because the pin escape of 264 inputs and 256 outputs an SRAM
needs them for routing, and the room the strips held goes to the placement
of the logic that reads and writes the SRAMs.

4. Pins
=======

The 645 pins of the fetch, query and result ports stand on the south edge in
the order of the interface specification's pin table (section 7), which
``scripts/south_pin_order.py`` reads at every run. The requirements ask for
the adjacent router's order from its interface definition, which is not
available to the project, so the table is the project's own and the pin-order
target is open. They are spread evenly over the edge,
4 um in from each corner, at a mean pitch of 0.506 um in R10 (0.511 um
in R9), and alternate between
M5 and M7. Each pin sits on the first free track at its share of the edge
and east of the pin before it, and no pin stands on a supply strap. The 165
other pins stand on the north edge: the clocks, resets and AXI4-Lite slave in
the middle fifth over the controller and CSRs, the scan inputs and enable to
the west, and the scan outputs to the east.

5. Power grid
=============

The grid of ``flow/powergrid.tcl`` carries VDD and VSS from M8 and M9 down to
the rails and the SRAMs, as the following table lists.

=======  ===========  =========  =========  ===========================================
Layer    Direction    Width      Pitch      Role
=======  ===========  =========  =========  ===========================================
M1, M2   horizontal   0.018 um   0.54 um    rails of the cell rows
M5       vertical     0.120 um   10.8 um    straps that join the rails to M8
M5       vertical     0.120 um   4.32 um    SRAM grid over the M4 supply pins
M8       horizontal   0.544 um   7.2 um     straps, pins of the block
M9       vertical     1.6 um     21.6 um    straps, pins of the block
=======  ===========  =========  =========  ===========================================

The rails reach M5 through via stacks at every strap, so no cell is more than
5.4 um of rail from a via. The M5 straps rise to M8 through stacks whose V6
cuts stand on a pitch of 0.078 um, since the default array breaks the 45 nm
spacing rule of that cut layer, and M8 joins M9 on a pitch of 0.114 um. Each
stack leaves an M6 landing as tall as the M8 strap above it, and M6 may be at
most 640 nm tall, so the M8 straps are 0.544 um wide (17 times the minimum
width, an odd multiple as the kit's width rule asks) on a 7.2 um pitch, which
keeps the M8 metal of straps 1.6 um wide on 21.6 um. The
SRAM grid's halo is half the row halo, so that the core straps still reach
the last rail beside each SRAM. Signals use M1 to M7 only, and the router
draws on M2 to M7, reaching the cells' M1 pins by V1 cuts. An M1 jog of the
router across a pin's arm left the V0 below it in an M1 wider than the pin,
which the kit's deck rejects (V0.M1.AUX.3) and the router cannot see. With the bumps of
the specification as feed points and the power of the workload run, the
static drop of the worst rail was 1.43% (10.0 mV) in sign-off run W2.

6. Clocks
=========

The two clocks are inputs on the north edge and are timed as one synchronous
pair, with ``clk_cfg`` rising on every other rising edge of ``clk_core``. The
constraints are in ``constraints/`` for each mode.

========  ==================  ===================  =========================
Clock     func                shift                Uncertainty (setup, hold)
========  ==================  ===================  =========================
clk_core  1,250 ps            10,000 ps            38 ps, 8 ps
clk_cfg   2,500 ps, in phase  10,000 ps, in phase  38 ps, 8 ps
========  ==================  ===================  =========================

Paths between the clocks carry 10 ps more of each, for the skew that the
integration allows between the two clock pins. Cells and nets are derated
by 5% early and late, and the SRAMs by 10%, since their views are typical
only. Every slack that passes through an SRAM is therefore an estimate. The
reset inputs are asynchronous and bounded only to their synchronizers, by
``set_max_delay`` of one ``clk_core`` period. Setup is timed at SS and hold
at FF.

The tree is built with the SRAM clock pins taken off their nets, because the
tree builder would otherwise give the SRAMs a tree of their own that arrives
far from the registers' tree. Each SRAM clock pin then gets a BUFx12f of its
own, fed by the net that feeds the nearest register leaf of its clock, so
that it arrives with that leaf. The buffer stands beside that leaf's driver,
or part of the way to a far SRAM, so that its wire to the pin is at most
45 um. Hung on a register leaf instead, three SRAM pins of the visited table
made one leaf 120 um long in layout R8, whose registers reached 74 ps at TT
against the limit of 60 ps. Clock wires are estimated as M5, whose resistance
is close to that of the wires the router gives the trunk of the tree. The
leaves reach register pins and are routed on the signal layers, which are
two to three times as resistive, so they are built as clusters of at most 16
sinks within 30 um, each driven by a BUFx12f, with a slew aim of 30 ps at
SS. The constraints are read again once the tree stands, so that the port
budgets count from the mean arrival at the registers.

Since release 1.4 each SRAM buffer is then fed from a net further up its
leaf's branch, never past the clock gate that the SRAM shares with its unit,
through a chain of BUFx4f of its own with one buffer for each stage it moves
up, spread evenly between the upper net's driver and the SRAM buffer. The
clock stage tries up to six stages and keeps the number that brings
the SRAM clock pin nearest a planned lead over the registers of its leaf at
SS. The chain keeps the SRAM clock behind as many cells as the registers of
its leaf. Fed from the upper net directly, the SRAM was clocked ahead of the
registers that read it in the gate-level simulation without delays, whose
reset tests then failed (trials T3 to T7), although the timing was met.

An SRAM clock that leads its registers meets the fakeram's 50 ps input hold
by arrival, costs the same time on the setup paths into the SRAM, and gives
it to the paths out of it, whose 218 ps clock-to-output carries the 10% SRAM
derate. In R10 the setup slack into the heap SRAMs was 52 to 75 ps at SS and
into the others 166 to 468 ps, while the paths out of every SRAM had 430 ps
or more. The heap SRAMs therefore lag their leaves by 15 ps, where R10's
stood about 35 ps behind, and the others lead by 50 ps, which at FF is about
the 39 ps that a register's clock-to-output leaves short of the hold and the
15 ps hold margin. A stage with its chain buffer gains 10 to 25 ps, so the
lead that is reached differs from the plan, as the table of layout R11 gives.

=================================  =======  ===============
SRAM                               Planned  Reached
=================================  =======  ===============
Heap levels 4 to 7                 -15 ps   -10 to -20 ps
Neighbor list, query buffer        50 ps    43, 41 ps
Vector staging (four)              50 ps    48 to 56 ps
Visited table (four)               50 ps    4 to 33 ps
=================================  =======  ===============

Every clock net gets a root cell from a list that the tree builder sizes by
load, from BUFx24 down to BUFx4f. The clock ports keep a BUFx24, and the net
of a synthesis gate, at most six registers within a few tens of um, takes a
BUFx4f. Until layout R9 the root was BUFx24 on every net, which loaded each
ICGx1 output to about 40 ps of slew at SS and leaked 0.25 mW in the 1,805
synthesis gates' trees. Roots down to BUFx3 or BUFx2, tried on R9's
placement, gave the tree of ``clk_core`` 34 and 39 ps of skew in the tree
builder's own report, against 26 ps with BUFx4f, so BUFx4f is the smallest
root of the list.

The repairs after the tree and after global routing aim at the margins of
the following table. The setup margin comes from run R1. The hold margin
comes from the hold slack of every endpoint under 40 ps at FF, read by the
flow on global routes and by sign-off on the routed layout of R10 and of its
ECO (records of release 1.4, section 3). Until release 1.3 the hold margin
was 20 ps, from run R1.

=========  ======  ==============================================================
Check      Margin  Derivation
=========  ======  ==============================================================
Setup, SS  10 ps   sign-off read 17 ps more than the global-route estimate (+27 ps
                   against +10 ps), so 10 ps holds the 25 ps reserve that the kit
                   update needs
Hold, FF   15 ps   at the endpoints that the repair left within 6 ps of its
                   margin, sign-off read at most 7.9 ps less than the estimate in
                   R10 and 8.4 ps less in its ECO, and hold inside a block reads
                   up to 6 ps worse in flat timing at the top
=========  ======  ==============================================================

Hold repair pads with RVT cells alone: the hold cells HB1xp67 to HB4xp67,
which give the most delay for their area, and BUFx2 and BUFx4 where a load
needs drive. LVT and SLVT buffers are kept out of it. The scan enable is left
free during the repairs and arrives, as in the shift constraints, at the mean
clock arrival. Until release 1.3 it arrived at the clock's edge on the port,
180 ps before the registers, and its hold paths took padding that sign-off
never sees. The constraints are read again on the wires of each repair, so
that the register pin from which the port budgets count stands at the mean
arrival of those wires. Read before the wires were estimated, that pin stood
37 ps after the mean on the global routes of the first trial of R11, whose
extracted hold then missed by 0.3 ps at ``scan_in[4]``.

7. Scan
=======

After the floorplan every flop but the two stages of each reset synchronizer
becomes the scan flop of the same drive and threshold voltage, with its
scan enable on ``scan_en``. After the first global placement the scan flops
are ordered along 24 horizontal bands, west to east and back, and the order
is cut into 24 chains whose lengths differ by one flop at most. The
``clk_cfg`` flops come last in that order, so that only one chain passes
from one clock tree to the other. Run R1 has
17,095 scan flops in 24 chains of 712 and 713.

Since release 1.4 the chains are ordered again once the clock tree stands.
Each keeps its flops and its first and last flop, beside which the
placement put the port buffers, and between them the flops of one clock leaf
follow each other, the leaves in the chain's direction along its band. A
shift from flop to flop then crosses the skew of the tree only between
leaves, 4,016 times in layout R11 against 12,189 in the order by location,
and the hold cells on scan inputs fell from 8,687 (R10) to 1,325. With the
first flop moved as well, a chain's input buffer drove a far flop, and that
path missed hold by 9 ps at SS in the extracted view (trial R11B). The chain
report is written again with the new ends.

The timing repairs after placement, the clock tree and global routing leave
``scan_en`` free, so that they build its buffer tree. In layout R4 the enable
reaches the 17,095 scan flops and 131 clock gates through 1,206 buffers and
inverters, at most 36 deep and with at most 37 loads on one net (run G1).

8. Kit Update Margin
====================

The frozen block keeps a setup margin of +19.4 ps at SS and a hold margin of
+7.1 ps at FF in the functional mode, as sign-off measured in run W3. The kit
update raises the wire capacitance of M1 to M7 by 10%, and this margin is what
the ECO has left to absorb it. The routed layout at commit 24ee5f6 was timed
again in run K1 by sign-off's own extraction and timing, once with the kit's
extraction rules and once with the updated ones, with the kit's cells in both.
The results are given in the following table, in ps. The slacks are
sign-off's. The endpoint counts come from the project's own timing of the same
parasitics (``make kit-margin``), whose worst slacks lie within 2.0 ps of
sign-off's.

==========================  ==========  ==========  ===========================================
Figure                      Kit rules   Updated     Worst path (updated rules)
==========================  ==========  ==========  ===========================================
Setup, func, SS             +19.4       +8.3        ``u_heap.compare_q[71]`` to level 4 SRAM ``ce_in``
Hold, func, FF              +7.1        +9.9        ``mem_rsp_data[252]`` to ``u_fetch.skid_data[252]``
Setup, shift, SS            +1193.7     +1192.6     ``core_rst_n`` to the reset synchronizer
Failing endpoints           0           0           setup at SS and hold at FF
Setup endpoints under 20    3           29          at SS
Hold endpoints under 20     243         191         at FF
Total wire capacitance      170.8 pF    187.8 pF    every net of the extracted layout
==========================  ==========  ==========  ===========================================

The update takes 11.1 ps of the setup margin and leaves +8.3 ps, so it does
not use up the reserve, and no endpoint fails at either corner. Hold improves
by 2.8 ps, because the added capacitance slows the short paths too. The ECO
therefore has no timing repair to make for the capacitance alone. Its work is
the replacement of the 1,923 banned instances, most of them INVx1 in SLVT,
within the 8.3 ps left at SS. The replacements near the level 4 heap SRAM
inputs need the most care, because they hold the worst setup paths. Under
the new rules no pin of the frozen layout is over its slew or capacitance
limit (run K1).

9. Spare Cells
==============

A late functional fix must be possible in the metal masks alone, so the
layout carries spare cells from its first placement. Such a fix needs
two-input gates and inversion, XOR and XNOR for a changed compare or
parity, an AND-OR form for a 2:1 select, and a flip-flop for a new bit of
state, with tie cells for constants. Each is the smallest allowed drive in
LVT, because none of these masters is banned by the kit update
(specification, section 12.1), so the ECO never has to replace a spare. The
set of one cluster is given in the following table.

=========== ============================== ======= =====
Master      Function                       Cluster Total
=========== ============================== ======= =====
NAND2x1     two-input NAND                 4       192
NOR2x1      two-input NOR                  4       192
INVx1       inverter (LVT, not banned)     3       144
BUFx2       buffer                         2       96
XOR2x1      two-input XOR                  1       48
XNOR2x1     two-input XNOR                 1       48
AOI22x1     two-by-two AND-OR-invert       2       96
OAI22x1     two-by-two OR-AND-invert       1       48
AO22x1      two-by-two AND-OR, 2:1 select  2       96
DFFHQNx1    plain flip-flop                1       48
SDFHx1      scan flip-flop                 1       48
TIEHIx1     constant one                   1       48
TIELOx1     constant zero                  1       48
=========== ============================== ======= =====

The plan is about 1% of the standard cells. Layout R5 held 110,508 logic
cells, which gives about 1,100 spares, and 48 clusters of 24 give 1,152, or
1.01% of the 114,091 logic cells of layouts R6 and R7. Each cluster also holds one
TIELOx1 (``spare_cNN_tie``) that drives every spare input of the cluster on
net ``spare_cNN_tie_net``. The outputs are left open.

The clusters are placed by ``flow/spares.tcl`` after the first global
placement, so the floorplan is sized by the design's own cells. Thirty-two
stand on a grid of eight columns and four rows over the core, at a pitch of
41.6 um, and sixteen more at the centres of the control units' registers as
global placement left them: three each for ``u_ctrl``, ``u_csr``,
``u_nbr_list`` and ``u_results``, and two each for ``u_fetch`` and
``u_query``, found by k-means over each unit's register places. A cluster's
cells go side by side from the row nearest its centre, in the sites that no
fixed cell or blockage holds, and are fixed there. The reach of the plan is
the Manhattan distance from a cell's centre to the nearest cluster centre.
Every logic cell must lie within 45 um, which is the half pitch of the grid
in both directions with 3 um for clusters moved off an SRAM, and half of the
control units' registers within 15 um. The route stage moves any cell that
its repairs leave beyond reach towards the nearest cluster before
legalization (``pull_into_reach`` in ``flow/lib.tcl``). In layout R8 that
took six hold buffers of the scan enable, which stood 47.6 um from a cluster
in the strip beside the north-west heap SRAM. The figures of layouts R7
(run W8), R8 (run W10) and R9 (run W11) are given below, as ``make
check-spares`` measures them. R8 holds fewer cells, since synthesis replaced the hold multiplexers of
10,156 register bits by clock gates, so the same 1,152 spares are 1.09% of
its 106,010 logic cells.

==================================== ========== ========== ==========
Figure                               Layout R7  Layout R8  Layout R9
==================================== ========== ========== ==========
Spares, tie cells                    1,152, 48  1,152, 48  1,152, 48
Spare area                           135.1 um2  135.1 um2  135.1 um2
Utilization at the floorplan         52.36%     50.92%     50.92%
Utilization with the spares          52.60%     51.16%     51.16%
Worst reach, any logic cell          43.9 um    43.8 um    42.9 um
Median reach, control unit registers 11.6 um    11.7 um    11.7 um
Median reach, other registers        18.6 um    18.5 um    18.5 um
==================================== ========== ========== ==========

The spares and their tie nets are marked don't-touch, so the repairs, the
clock tree, the router and the kit-update ECO leave their masters, places,
names and ties as they are. The check compares all 1,200 spare and tie cells
of the ECO with those of its frozen layout.

A spare flip-flop has its clock pin tied low until a fix takes it. The fix
then connects the clock pin to the leaf net of the nearest register of the
same clock, which adds one clock pin to a leaf of at most 16 sinks, and the
fix is timed again in both modes. The spare flip-flops stand on no scan
chain, so a fix that uses one adds a register that scan can neither load
nor read. The stuck-at faults of that flop and of the fix's gates that only
it observes are then lost to scan test, which is one flop of the 17,623 on
the chains. Where that matters, the fix can take the scan spare of the
cluster instead and join it to the nearest chain in metal, at the cost of
one more flop on that chain. The flow described in the integration notes
does not do this.

10. Repair Cells
================

The layout's repairs choose from every cell of the kit but those of the
following table. Synthesis keeps the kit platform's own list, which also
bars the xp and x1p cells, so that the synthesized netlist and the outline
of release 1.3 stay. In the layout those cells are free since release 1.4:
with them, trial T1 routed with 0 violations, the repairs sized 4,522
inverters down to INVxp33 in R11, and the kit's hold cells became usable.
The families that the kit update bans stay out, and the two-input AOI21,
AOI22, OAI21 and OAI22 in xp sizes are free.

=====================  ================================================================
Cells kept out         Reason
=====================  ================================================================
HB cells in LVT, SLVT  hold cells serve in RVT, with the most delay for their area and
                       the least leakage (the kit update also bans HB1xp67 in SLVT)
xp AOI, OAI, A2O1A1    the kit update bans these families in every threshold voltage and
and O2A1O1 gates with  the xp inverters in SLVT, so that the repairs add none of them for
three or more inputs,  the ECO to replace. Free in trial R11C, they left 779 banned cells
SLVT xp inverters      that the ECO has no template for
ICG                    clock gates keep the size that synthesis gave them, so that the
                       tree's balance of the gated branches holds through the repairs
DFFHQx4, DFFLQx4       no scan flop of that kind, so the scan swap could not take them
DFFASRHQN              no scan flop has a set or reset
=====================  ================================================================

The placer weights nets by timing but changes no cell. Until release 1.3 its
own buffering and sizing at the overflow of a rough placement kept 7,855
buffers in R10. The repairs after placement, on the finished placement, do
that work in R11 with 2,765 slew buffers and 1,790 setup buffers (trials T5
and T6 in the records of release 1.4). Port buffers are BUFx3 in SLVT at
placement, as the repairs of release 1.3 chose them, and the repairs size
them from there.

11. Picture
===========

``doc/gse_placed.png`` shows the placed layout of the latest run with its
SRAMs and cells. It is drawn by ``make image`` from the placed DEF.
``doc/images/gse_eco_placed.png`` shows the hand-off layout, the ECO of
layout R9, with the cells colored by unit, the SRAMs named and the spare
clusters framed. It is drawn by ``make image-placed``.
