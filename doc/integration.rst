.. ============================================================================
.. integration.rst : hand-off views and top-level rules for gse
.. ============================================================================

=====================================
Anahuac-GSE Integration Notes
=====================================

1. Design
=========

The block ``gse`` is a flat hard macro of 334.206 um by 169.020 um on ASAP7.
It contains 103,793 placed cells (run W12S), 1,152 spare cells among them, and 14
SRAM macros, runs on two
related clocks and is fed from the bumps of the chip above it. Every signal
port meets a register inside the block, the wide ports stand on the south edge in
the order of the pin table of the interface specification, section 7, and the
configuration slave stands on the north edge. The requirements ask for the
adjacent router's pin order from its interface definition, which is not
available to the project: the table is the project's own, and a router whose
order differs cannot abut these pins until they are placed again. The ports and their transfers are defined in the Anahuac-GSE
Interface Specification.

The views below are those of release 1.3, the layout after the kit-update
ECO of layout R10 (RTL 442c67f, the derivative outline at 52% starting
utilization, clock roots sized by load), whose sign-off is open only on the
rate goal (run W12S). Release 1.3 moves the die from 337.392 by 170.910 um to
334.206 by 169.020 um. The pins keep their edges, order and layers, and stand
at a mean pitch of 0.506 um on the south edge, from x 4.284 to 329.964 um,
and from x 6.924 to 327.888 um on the north edge. The supply straps and the
bump grid are unchanged in pitch and offset.
The figures of sections 4 to 8 were measured on the earlier frozen layout R4
(RTL 24ee5f6) and were not measured again on R5 to R10 or their ECOs. They stand
as estimates for the handed-off layout, and section 10 gives the figures that
were measured on it.

2. Views
========

``make handoff`` writes the views into ``build/handoff/``. Nothing there is
committed. The views are listed below.

=========================  =====================================================  =========================================
File                       Contents                                               Made from
=========================  =====================================================  =========================================
``gse.gds``                Layout, with empty cells for the 14 SRAMs              copied from the ECO's merged GDS
``gse.v``                  Flat netlist, physical cells included                  the ECO database
``gse.lef``                Abstract: outline, pins, supply pins, obstructions     the ECO database
``gse_ss.lib``             Timing model at SS (0.63 V, 100 C)                     the ECO database, extracted wires
``gse_ff.lib``             Timing model at FF                                     the ECO database, extracted wires
``gse_ss.spef``            Parasitics for the SS model                            OpenROAD's extraction of the ECO DEF
``gse_ff.spef``            Parasitics for the FF model                            the same extraction
``gse_func.sdc``           Functional constraints, budgets as numbers, for SS     ``constraints/gse_func.sdc`` at SS
``gse_shift.sdc``          Scan shift constraints, budgets as numbers, for SS     ``constraints/gse_shift.sdc`` at SS
``gse_func_ff.sdc``        Functional constraints, budgets as numbers, for FF     ``constraints/gse_func.sdc`` at FF
``gse_shift_ff.sdc``       Scan shift constraints, budgets as numbers, for FF     ``constraints/gse_shift.sdc`` at FF
``changed_instances.txt``  Changed instances: instance, master before and after,  the ECO's list of changes
                           reason
=========================  =====================================================  =========================================

Each corner is written in a session of its own, with only that corner's
libraries loaded, so that the FF model never carries the SS clock-to-output.
The wires are extracted once, in OpenROAD from the ECO layout's DEF, with the
kit update's extraction rules and via resistances, exactly as sign-off
extracts them, and each session reads that SPEF before the constraints, so
that the models carry the routed wires and the port budgets count from the
routed clock tree. One extraction serves both corners, since the kit has one
set of rules. The router's own extraction, used up to release 1.0, read about
8% more total capacitance with the same rules. The models are written from
the functional constraints without their ``set_driving_cell`` lines, so that
no arc carries the delay of a port's driver. For the ECO layout the cell
libraries are the updated kit's, without the banned cells, and the wire
capacitance of M1 to M7 is the updated kit's. The writer stops on any cell
that the libraries lack, other than fill, decap and tap cells, because such a
cell would leave its arcs out of the model without an error. ``make
handoff-bad`` shows it refusing the frozen layout R7 against the updated
libraries, on its 2,296 banned instances of six masters.

The models carry the block's own derates and clock uncertainty in every arc,
so that a top applies neither to the block. The model writer puts the
derates into the setup and hold arcs only. It writes the clock-to-output and
clock tree arcs without derates, and it leaves the clock uncertainty out of
every port arc. The views session therefore measures each output's early
and late arrival for each clock edge and transition, and each clock's
arrival at its earliest and latest register, once with the derates and once
without them, and it takes the clock uncertainty of each port path from the path's
required time. ``scripts/model_derates.py`` then scales each such arc by the
ratio of the two delays and adds the uncertainty. It stops on any arc without
figures and on any figure without an arc, and any path through the block from
an input straight to an output would be scaled in the same way (the block has
none). The hand-off session reads its constraints once more to set the
derates back and stops unless the worst slack comes back unchanged. The
writer's own model and the figures stay in a ``work`` folder below the
views (``build/handoff/work/`` for the hand-off). The final views of the
frozen layout, of the kit-update ECO and of the metal fixes are written in
the same way, with the figures timed without derates at the end of the
session, after the other views. Their constraints were read before the
wires, and a second reading could choose other reference registers. With
run H2 this step ran at both corners on copies of the frozen and ECO route
databases of release 1.3. The ECO's DEF, netlist, abstract, SDC and SPEF
came out byte-identical to those of release 1.3, and its models took the
same ratios and uncertainties as the hand-off models. The metal-fix views
were not written again.

The arcs of the hand-off models hold the following (run H2, both corners).

============================  =================================  ====================================  ==============================
Arc                           Derates                            Clock uncertainty                     Source
============================  =================================  ====================================  ==============================
Clock-to-output, late         1.05 on clock tree and data path   setup, added: 38 ps, 48 ps on         writer, scaled and shifted
                                                                 ``scan_out[23]``
Clock-to-output, early        0.95 on clock tree and data path   hold, taken off: 8 ps, 18 ps on       writer, scaled and shifted
                                                                 ``scan_out[23]``
Setup check                   late data path, early capture      setup, added: 38 ps                   writer, shifted
                              tree
Hold check                    early data path, late capture      hold, added: 8 ps                     writer, shifted
                              tree
Setup check of a reset        as a setup check                   none, since the bound ignores clock   writer
                                                                 latency
Clock tree, min and max       0.95 and 1.05                      none                                  writer, scaled
Minimum period, pulse width   included by the writer             included in the minimum period        writer
============================  =================================  ====================================  ==============================

``scan_out[23]`` leaves a ``clk_cfg`` register against a ``clk_core``
budget, so it carries the uncertainty between the two clocks. Every scaled
arc moved by exactly 1.0500 or 0.9500 at both corners. No port arc shares a
clock path with the top, so the port arcs hold no CRPR credit. The writer
credits CRPR in its minimum period arcs only. This was found on the SS model
of release 1.3, written in scratch sessions in the build folder with the
derates, the uncertainty or CRPR left out in turn. Without the derates only
the setup, hold, period and pulse width arcs moved (by 9 to 34 ps on the
checks), without the uncertainty only the period arcs moved (by 38 ps), and
without CRPR only the period arcs moved (by 7.6 and 33.2 ps).

The models cover the functional mode only, with ``scan_en`` at 0. Shift mode
is timed at the top from the netlist, the SPEF and ``gse_shift.sdc``. The
source constraints count each port budget from the mean clock arrival at the
block's registers, through a helper of the sign-off installation. The SDC
views are therefore written by each corner's session of the ECO layout, after
its SPEF is read back, with every budget worked out as a number against the
register clock pin at the mean arrival of that corner (``-reference_pin``), as
sign-off picks it in its session of that corner. They need no helper script
at the top. A top times setup with ``gse_func.sdc`` or ``gse_shift.sdc`` and
hold with the ``_ff`` files. The two registers differ: on R12's hand-off the
SS session's register arrived 4.7 ps later at FF than the FF session's, so
budgets taken from the SS file at FF read that much more input hold than
sign-off (run H4; record of R12, section 7).

The views of R4, written by ``make handoff`` from its routed database, were
opened as follows. The scratch scripts of these steps ran in the build
folder and are not part of the repository.

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
LEF with the kit's technology LEF      one BLOCK ``gse``, 337.392 by 170.91 um, 810 signal and
                                       2 supply pins, signal pins on M5 and M7
GDS in KLayout                         one top cell ``gse``, box 0,0 to 337.392,170.91 um
Both models in OpenSTA                 read and linked below a test top of 808 flops at the
                                       ports, every port path met at SS and at FF
Netlist, SPEF and ``gse_func.sdc``     SS setup +9.7 ps, FF hold +7.0 ps, no negative slack,
in OpenSTA                             160 unconnected outputs without parasitics
=====================================  =========================================================

Sign-off read +19.4 ps of setup and +7.1 ps of hold on the same layout in run
W3, with its own extraction. The 10 ps gap in setup was not analysed further.

The views of release 1.3 from the development build of commit 5fbe8e2, whose
ECO DEF equals that of the release clone, were read again for their outline:
the LEF holds one BLOCK ``gse`` of 334.206 by 169.02 um with 810 signal and 2
supply pins, and the GDS one top cell ``gse`` with the box 0,0 to
334.206,169.02 um (KLayout). Section 12 times the models below a test top.

In run W6 the views session of the ECO of R5 read -3.3 ps of setup at SS on
the address of the level-7 heap SRAM, where sign-off read +10.8 ps. The cause
was the extraction. On the ECO of R6 the router's extraction read the path
``u_heap.stage_size_q[15]`` to ``u_heap.u_level7.u_macro/addr_in[3]`` at
+8.7 ps and sign-off at +27.6 ps, with 0.2 to 0.6 ps more delay on every
stage and higher net loads (2.40 fF against 2.13 fF on one net), while
derates, uncertainty, SRAM views and corner were the same. Read into the same
session, sign-off's SPEF removed the gap, and the router's timer adds a delay
for two inputs of one cell on one net that sign-off's timer does not, which
the views session now leaves out too. The worst slacks of the views session
and of sign-off's slack check on the ECO of R6 are given below, in ps (run
R6V).

===================  ==============  ==============  ====================
Figure               Views, before   Views, after    Sign-off slack check
===================  ==============  ==============  ====================
Setup, SS            +7.2            +22.4           +22.4
Hold, SS             +37.6           +35.3           +35.2
Setup, FF, drivers   +303.2          +291.5          +290.7
Hold, FF             +14.5           +14.3           +14.3
===================  ==============  ==============  ====================

The views of release 1.1 are those of the ECO of R7 (run W8). There the
views session read +19.5 ps of setup at SS and +14.3 ps of hold at FF, with
the port drivers, and sign-off's slack check +19.6 ps and +14.3 ps (run W8S).
The views of release 1.2 are those of the ECO of R8 (run W10), where the
views session read +38.2 ps and +13.7 ps, and sign-off's slack check
+38.3 ps and +13.6 ps (run W10S). Release 1.2 ended in SIGNOFF FAIL on drc
and clocks and is replaced by release 1.2.1, whose views are those of the
ECO of R9 (run W11), where the views session read +37.7 ps and +12.6 ps
with the port drivers, and sign-off's slack check +37.8 ps and +12.5 ps
(run W11S).

In run R6V the input port paths of the views session agreed with sign-off within 1.6 ps
at both corners. The output port budgets count from a reference register,
which the router's timer times as a capture clock and sign-off's as the data
path's own side, so the session reads output port slack 10 to 39 ps below
sign-off's. The models carry no output delays, so their arcs do not depend on
it.

3. Physical Abstract
====================

The pins and layers that the top meets are listed below.

==============  ===============================================================
Item            Value
==============  ===============================================================
Outline         334.206 um by 169.020 um, origin at the lower left corner
Signal pins     645 on the south edge, 165 on the north edge, on M5 and M7
Supply pins     ``VDD`` and ``VSS`` straps, M8 horizontal and M9 vertical
Obstructions    M1 to M9 where the block has metal, and the implant layers
==============  ===============================================================

The block routes its signals on M1 to M7 and keeps M8 and M9 for its straps,
so the top must not route signals over it. The top's grid joins the straps.

The SRAMs have abstract views without layout, so the GDS holds empty cells
for them, and DRC and LVS at the top take them as black boxes, as the block's
sign-off did.

4. Clocks
=========

Both clocks enter on the north edge. ``clk_cfg`` is divided from ``clk_core``
at the top, and the block times the two as one synchronous pair with no
synchronizer between them. The clock pins are listed below.

==========  ===================  ==========  ==========================================================================
Pin         Functional           Shift       Phase
==========  ===================  ==========  ==========================================================================
clk_core    1,250 ps (800 MHz)   10,000 ps   reference
clk_cfg     2,500 ps (400 MHz)   10,000 ps   rises on every other rising edge of clk_core, high for one clk_core period
==========  ===================  ==========  ==========================================================================

The top must deliver the rising edges of the two clocks to the block's pins
within 10 ps of each other at every corner and in both modes. The block's constraints add these
10 ps to the uncertainty of every path between the two clocks (48 ps for setup
and 18 ps for hold). In shift mode both clocks run at 100 MHz and in phase.

The block's own trees add the insertion delay below, from each clock pin to
the mean of its registers, in run W3. The timing models include it.

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
clk_core    243.7 ps  188.3 ps  159.4 ps
clk_cfg     218.4 ps  166.6 ps  139.0 ps
==========  ========  ========  ========

The skew between the port registers of ``clk_core`` was 21.4 ps at SS in run
W3.

5. Port Timing
==============

5.1 Budgets
-----------

The budgets below are the time allowed outside the block, measured from the
clock edge at the block's pin. The constraints drive every input with a
``BUFx4_ASAP7_75t_R`` and load every output with 4 fF, or 8 fF on the host
queue outputs.

=========  ========  ==================  ==========  ==========================================================================
Interface  Clock     Input, output       Shift mode  Ports
=========  ========  ==================  ==========  ==========================================================================
Fetch      clk_core  500 ps              4,000 ps    ``mem_rsp_*``, ``mem_req_*``
Host       clk_core  625 ps              4,000 ps    ``qry_*``, ``res_*``
AXI4-Lite  clk_cfg   1,250 ps            4,000 ps    ``s_axil_*``
Scan data  clk_core  625 ps              4,000 ps    ``scan_in``, ``scan_out``
Resets     none      1,250 ps            1,250 ps    ``core_rst_n``, ``cfg_rst_n``, to the first synchronizer stage
=========  ========  ==================  ==========  ==========================================================================

Every minimum input and output delay is 0 ps. ``scan_en`` is held by case
analysis in each mode and has no budget.

5.2 Port registers
------------------

Each port meets the registers listed below. The valid and ready outputs leave
their register through a gate with the second stage of their domain's reset
synchronizer, which holds them at 0 during reset.

=======================================================  =========================================================================
Ports                                                    Registers
=======================================================  =========================================================================
``mem_rsp_data``, ``mem_rsp_tag``, ``mem_rsp_beat``      ``u_fetch.head_*`` and the skid buffer ``u_fetch.skid_*``
``mem_rsp_valid``                                        enable of ``u_fetch.head_*``
``mem_rsp_ready``                                        ``u_fetch.response_ready``
``mem_req_valid``, ``mem_req_data``                      ``u_fetch.request_valid``, ``u_fetch.request_data``
``mem_req_ready``                                        enable of ``u_fetch.request_data``
``qry_valid``, ``qry_last``, ``qry_data``                ``u_query.beat_data``, ``u_query.beat_last``
``qry_ready``                                            ``u_query.ready_reg``
``res_valid``, ``res_last``, ``res_data``                ``u_results.res_valid_q``, ``u_results.res_last``, ``u_results.res_data``
``res_ready``                                            ``u_results.res_data``, ``out_index`` and ``output_done``
``s_axil_*`` inputs                                      ``u_csr`` address, data, strobe and handshake registers
``s_axil_*`` outputs                                     ``u_csr.*ready_q``, ``bvalid_q``, ``rvalid_q`` and ``s_axil_rdata``
``core_rst_n``, ``cfg_rst_n``                            ``u_core_reset_sync.stage1``, ``u_cfg_reset_sync.stage1``
=======================================================  =========================================================================

``s_axil_awprot``, ``s_axil_arprot`` and address bits 1:0 are not read.
``s_axil_bresp`` and ``s_axil_rresp`` are tied to OKAY.

5.3 Timing at the pins
----------------------

The timing models of R4 were timed below a test top whose flops meet every
port with an ideal clock at the block's pins. The figures below are the worst
of each interface, with times from the clock edge at the pin. A negative hold
time means that the input may change that long before the edge. The models
of R4 held the derates in their setup and hold arcs only and no clock
uncertainty, and the figures were not measured again on the models of run H2.

================  ==============  ==================  ==================  ==============
Interface         Setup, SS       Clock to output,    Clock to output,    Hold, FF
                                  latest at SS        earliest at FF
================  ==============  ==================  ==================  ==============
Fetch             502 ps          389 ps              80 ps               -65 ps
Query, result     500 ps          320 ps              80 ps               -68 ps
AXI4-Lite         384 ps          423 ps              71 ps               -45 ps
Scan data         355 ps          364 ps              94 ps               -72 ps
================  ==============  ==================  ==================  ==============

6. Resets
=========

Each reset is asynchronous at its pin, active low, and enters a two-stage
synchronizer in its own domain. Both clocks must run while either reset is
asserted. The rules are listed below.

==========  ===============  ===================================================================
Reset       Minimum length   Rule
==========  ===============  ===================================================================
core_rst_n  8 clk_core       The adjacent router must be reset with it. ``qry_ready`` stays 0
                             for 256 cycles after release while the visited table clears.
cfg_rst_n   8 clk_cfg        The registers return to their reset values and must be written again.
==========  ===============  ===================================================================

The two resets may be asserted alone, together or in any order, and their
release needs no timing relation to either clock. While a domain's
synchronized reset is asserted, every valid and ready output of that domain is
0. The effect of each reset is given in the Anahuac-GSE Interface
Specification, section 6.

7. Scan
=======

The block has 24 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` at 1 in shift. Every flop except the four stages of the reset
synchronizers is in a chain, 17,623 flops in all, and the spare flops are in
none. In the functional mode
``scan_en`` must be held at 0. The chains are listed below.

======  =================================================================  =================================
Flops   Chains                                                             ``scan_out`` against ``scan_in``
======  =================================================================  =================================
734     0, 1, 2, 4, 5, 7, 8, 9, 11, 12, 14, 15, 16, 18, 19, 21, 22         same polarity
735     3, 6, 10, 13, 17, 20, 23                                           inverted
======  =================================================================  =================================

Each scan flop shifts through its inverting output, so a chain of odd length
inverts. Chain 23 holds the ``clk_cfg`` flops at its end and is the only chain
that passes from one clock tree to the other. Both clocks run at 100 MHz and
in phase during shift. The lengths are those of the routed netlists of R6 and R7 and of their ECOs, shifted
in simulation by ``make check-scan``. An ECO that adds or removes flops
changes them, and its list of changes shows it.

8. Power
========

The block has one supply, ``VDD`` and ``VSS``, on its M8 and M9 straps. M8
runs east to west, 0.544 um wide on a 7.2 um pitch, and M9 runs south to
north, 1.6 um wide on a 21.6 um pitch.

The static IR analysis assumes the bumps that the Anahuac-GSE Engine
Specification gives in section 10. Each rail has 16 um bumps on a 43.2 um
grid, each centered on an M9 strap of its own net, with 32 for VDD and 24 for
VSS over the block. Each strap is fed at 2 um steps under its bump, as
``signoff/gse_bumps.toml`` lists. The SRAMs count at 37 mW in all. The drops
of run W3 are given below.

====  ================  =====  ==================
Rail  Drop              Limit  Share of the limit
====  ================  =====  ==================
VDD   1.16% (8.1 mV)    2.5%   46%
VSS   1.43% (10.0 mV)   2.5%   57%
====  ================  =====  ==================

The 2.5% of each rail is the block's share of the chip's drop, so the drop
of the chip above the bumps must fit in its own share. A top that feeds the
block from fewer or smaller bumps than these must analyse the block again.
The block drew 61.0 mW in the workload run of W3, 37.4 mW of it in the SRAMs.

9. Estimates
============

The SRAM macros have typical Liberty views only, and the same view serves
every corner. The following rest on them and are estimates.

* Every slack of a path that starts or ends at an SRAM, at SS and at FF.
  The SRAMs' delays carry a derate of 10% in place of the missing corners,
  and their setup and hold checks carry none.
* The load of the SRAM pins on their drivers and on the clock leaves that
  reach them.

The port arcs of the timing models pass no SRAM, since every port meets a
flop. The views session confirms it, since every clock-to-output arc of run
H2 scaled by exactly the cell and net derates (1.05 and 0.95) and none by
those of the SRAMs. The power and IR figures take each SRAM at the power of the
requirements (2.0 mW or 3.0 mW) and not from its view.

10. ECO Figures
===============

The figures of the ECO layout are listed below beside those of the frozen
layout.

=============================================  ===========  =========  =========  =========  ==========
Run                                            Setup, SS    Hold, FF   IR drop    Banned     Changed
                                                                                  cells      instances
=============================================  ===========  =========  =========  =========  ==========
W3, frozen layout R4                           +19.4 ps     +7.1 ps    1.43%      1,923      n/a
W5, frozen layout R5                           +22.6 ps     +8.0 ps    1.50%      2,263      n/a
X3, ECO of R5, handed off in release 1.0       +10.8 ps     +9.0 ps    1.53%      0          2.67%
W7, frozen layout R6                           +32.7 ps     +13.6 ps   1.33%      2,296      n/a
W7S, ECO of R6                                 +22.4 ps     +14.3 ps   1.35%      0          0.77%
W8, frozen layout R7                           +32.7 ps     +13.6 ps   1.33%      2,296      n/a
W8S, ECO of R7, handed off in release 1.1      +19.6 ps     +14.3 ps   1.35%      0          0.77%
W10, frozen layout R8                          +40.2 ps     +12.7 ps   1.68%      1,878      n/a
W10S, ECO of R8, handed off in release 1.2     +38.3 ps     +13.6 ps   1.71%      0          1.44%
W11, frozen layout R9                          +32.0 ps     +12.1 ps   1.75%      1,924      n/a
W11S, ECO of R9, handed off in release 1.2.1   +37.8 ps     +12.5 ps   1.77%      0          1.02%
W12, frozen layout R10                         +38.0 ps     +12.8 ps   1.86%      1,893      n/a
W12S, ECO of R10, handed off in release 1.3    +36.9 ps     +13.6 ps   1.88%      0          1.01%
=============================================  ===========  =========  =========  =========  ==========

11. Spare Cells and Metal-Only Fixes
====================================

The hand-off layout holds 1,152 spare cells in 48 clusters of 24, placed as
the floorplan document gives in section 9, where
``doc/images/gse_eco_placed.png`` shows them framed over the placed cells.
Each cluster holds four NAND2x1, four NOR2x1, three INVx1, two BUFx2, one
XOR2x1, one XNOR2x1, two AOI22x1, one OAI22x1, two AO22x1, one DFFHQNx1, one
SDFHx1, one TIEHIx1 and one TIELOx1, all in LVT. A spare is named
``spare_cNN_MASTER_K`` after its cluster ``NN``, and every input of the
cluster's spares is tied low by the cluster's ``spare_cNN_tie`` on net
``spare_cNN_tie_net``. The outputs are open, and the spare flip-flops stand
on no scan chain. A top level needs no setting for them.

A metal-only fix is made from an RTL patch, with a bench patch that tests the
changed behaviour, in ``eco/patches/NAME/``. ``make PATCH=NAME meco`` then runs
the stages below, each of which saves its result in ``build/meco/NAME/``.

======================  ==================================================================
Target                  Stage
======================  ==================================================================
``patch-tree``          copy of the RTL, bench and design description with both patches
``meco-synth``          synthesis of the patched RTL with the kit update's cell views,
                        with every register that the frozen synthesis holds without a
                        synthesis clock gate kept without one, so that the patched
                        netlist keeps the frozen clock gating
``meco-diff``           endpoints (register inputs, output ports, SRAM inputs) whose logic
                        differs by register and port names, and the patch that makes them
                        from layout nets, each match checked on fresh random values
``meco-map``            synthesis of the patch onto the spare masters alone, and the nearest
                        free spare of each master within 45 um; a patch that needs more or
                        other spares stops here and names them. A spare input that would
                        tap a net of a sub-x1 buffer or inverter more than 10 um away taps
                        that cell's input net instead, through a free INVx1 spare near it
                        where the cell inverts
``meco-connect``        connections in the hand-off database, with every cell, its place
                        and orientation, and the fill left as they are
``meco-route``          routing of the touched nets on M1 to M7
``meco-finish``         DEF, netlist, merged GDS, SPEF and timing views
``meco-checks``         spare and layout checks, equivalence to the patched RTL, the patch's
                        bench test on the netlist, and sign-off's slack and electrical
                        checks in both modes
======================  ==================================================================

``signoff run signoff/gse_meco.toml -D patch=NAME`` then signs the fix off
against the patched function, with the hand-off layout as its frozen start and
the base layers, ports, pins, pin order, outline and supply layers held. A
new register's clock pin joins the clock leaf of the nearest register of the
same clock. The flow takes no scan spare onto a chain, so a fix that adds
state leaves that state outside scan test.

12. Timing Models at a Test Top
===============================

``make top-model`` times a top that holds one ``gse`` as a library cell,
wired straight to its ports, with the SS model for setup and the FF model for
hold, a session each. The hand-off ``gse_func.sdc`` (SS) and
``gse_func_ff.sdc`` (FF) count every budget from
the clock pin of a register inside the block, so their constraints are carried
to the top on the hand-off netlist and SPEF. Each budget moves by that
register's late clock arrival for ``-max`` and early one for ``-min``, as
sign-off counts it, and each reset bound by the early arrival at its first
synchronizer stage. The data inputs keep their drivers and the clocks get
none, as in the views.

12.1 Derates and Uncertainty at the Top
---------------------------------------

The models hold the block's derates and clock uncertainty (section 2), so a
top applies neither of them to the ``gse`` cell. A top applies the
following:

* Its own derates on its own cells and nets. A derate set without objects
  also scales the arcs of the ``gse`` cell, so the top sets that library
  cell to 1.0, early and late, for cell delays and for cell checks
  (``set_timing_derate -early 1.0 -cell_delay [get_lib_cells */gse]`` and
  the three like it). A library cell's derate takes precedence over the
  design's.
* Its own clock uncertainty. It applies to the paths into and out of the
  block too, and there it adds to the block's share in the arcs.
* None of the SRAM derates of the block's constraints, which name cells
  inside the block.

The test top has no cells or wires of its own. Its port drivers stand for the
top's cells and are derated in the block's own sessions, so the test top
keeps the block constraints' global 5% derates for them, sets the ``gse``
cell to 1.0 as above and sets no clock uncertainty. Without any derate at
the test top the input groups read up to 0.8 ps higher. With the derates
left on the ``gse`` cell the output groups read 23 to 37 ps below sign-off
at SS and 6 to 12 ps at FF (scratch sessions of run H2).

12.2 Results
------------

The worst slack of each group is given below in ps for release 1.3's views,
beside sign-off's (W12S). Run H2 ran ``make handoff``, ``make top-model``
and ``make top-model-bad`` with 4 threads on copies of the release build's
ECO database, kit, ECO views and sign-off timing. Run H1 had the models of
the writer alone and applied the block's 5% derates and uncertainty at the
top. H2 reads the figures of H1 in every group, and every group agrees with
sign-off within 3.4 ps, inside the check's 5 ps. The exception is the hold of
the ``res_`` inputs, whose worst path (``res_ready``) sign-off's table does
not show, and which the block session on the hand-off netlist reads at
68.0 ps.

============  ======  ===========  ======  ======  ======  ===========  ======  ======  ======
Group         Dir     SS sign-off  SS H1   SS H2   H2-SO   FF sign-off  FF H1   FF H2   H2-SO
============  ======  ===========  ======  ======  ======  ===========  ======  ======  ======
``mem_req_``  input   316.6        318.2   318.2   +1.6    42.4         40.3    40.3    -2.1
``mem_req_``  output  285.4        285.5   285.5   +0.1    62.9         66.3    66.3    +3.3
``mem_rsp_``  input   183.3        184.3   184.3   +1.0    21.4         19.2    19.2    -2.2
``mem_rsp_``  output  465.7        465.6   465.6   -0.1    88.1         91.2    91.2    +3.2
``qry_``      input   162.5        163.3   163.3   +0.8    21.4         19.4    19.4    -2.0
``qry_``      output  200.9        200.9   200.9   -0.0    146.9        150.2   150.2   +3.3
``res_``      input   63.7         65.6    65.6    +1.9    90.0         69.0    69.0    -21.1
``res_``      output  179.2        179.5   179.5   +0.3    71.5         74.8    74.8    +3.4
``s_axil_``   input   913.8        916.1   916.1   +2.4    20.1         20.9    20.9    +0.8
``s_axil_``   output  947.7        947.3   947.3   -0.4    51.1         51.6    51.6    +0.5
``scan_``     input   130.8        131.8   131.8   +1.0    23.6         22.1    22.1    -1.5
``scan_``     output  204.2        204.3   204.3   +0.1    73.1         76.2    76.2    +3.2
resets        input   1192.4       1192.0  1192.0  -0.4    none         none    none
============  ======  ===========  ======  ======  ======  ===========  ======  ======  ======

The whole block's worst slack behind its port drivers reads +36.86 ps of
setup and +13.57 ps of hold in the block session, against +36.9 and +13.6 ps
in the views session. Apart from the models, every view of H2 equals that of
the release (the SPEF up to its date line).

12.3 Release 1.4
----------------

Run H3 timed the hand-off views of release 1.4 (the ECO of R11) at the test
top against sign-off's W13S, in W13's clone. Every port group agrees within
4.9 ps, and every bad case failed as expected. The table gives each group's
worst slack in ps, with the block session on the hand-off netlist beside it.

========  =====  ============  ======  =========  ======  ======  ======
Check            Group         Dir     Sign-off   Block   Top     Top-SO
========  =====  ============  ======  =========  ======  ======  ======
SS        setup  ``mem_req_``  input   311.7      311.9   313.8   +2.1
SS        setup  ``mem_req_``  output  255.0      -       254.1   -0.9
SS        setup  ``mem_rsp_``  input   133.3      133.5   135.6   +2.3
SS        setup  ``mem_rsp_``  output  291.6      -       291.1   -0.5
SS        setup  ``qry_``      input   199.0      199.1   200.5   +1.5
SS        setup  ``qry_``      output  191.7      -       191.3   -0.4
SS        setup  ``res_``      input   83.3       83.5    84.9    +1.6
SS        setup  ``res_``      output  172.2      -       171.4   -0.8
SS        setup  resets        input   1187.8     1187.8  1187.5  -0.3
SS        setup  ``s_axil_``   input   967.1      967.0   968.4   +1.3
SS        setup  ``s_axil_``   output  878.3      -       878.3   +0.0
SS        setup  ``scan_``     input   142.5      142.7   143.7   +1.1
SS        setup  ``scan_``     output  223.3      -       222.7   -0.6
FF        hold   ``mem_req_``  input   40.5       37.1    38.4    -2.2
FF        hold   ``mem_req_``  output  75.9       -       79.4    +3.5
FF        hold   ``mem_rsp_``  input   18.0       14.6    15.6    -2.4
FF        hold   ``mem_rsp_``  output  127.7      -       131.1   +3.4
FF        hold   ``qry_``      input   15.8       12.3    13.4    -2.4
FF        hold   ``qry_``      output  162.1      -       165.6   +3.5
FF        hold   ``res_``      input   32.3       28.8    30.9    -1.4
FF        hold   ``res_``      output  74.5       -       78.0    +3.5
FF        hold   resets        input   none       none    none    -
FF        hold   ``s_axil_``   input   14.5       14.5    15.3    +0.8
FF        hold   ``s_axil_``   output  53.5       -       53.4    -0.1
FF        hold   ``scan_``     input   18.4       14.9    16.3    -2.1
FF        hold   ``scan_``     output  71.5       -       76.4    +4.9
========  =====  ============  ======  =========  ======  ======  ======

12.4 Bad Inputs
---------------

``make top-model-bad`` shows the check failing on a clock-to-output arc of
``qry_ready`` 15 ps longer, on a model without ``res_last`` and on the
writer's own models, which lack the derates and uncertainty that the
post-step adds. With the writer's models the output groups read 58 to 72 ps
above sign-off at SS and 16 to 28 ps at FF, and the input groups 39 to
40 ps and 6 to 9 ps. The post-step fails on figures in which one output was
timed with derates only, on a model arc through the block that no path has,
and on figures of a pin that the model lacks. Each case is described with
its inputs under ``tests/cases/top_model_bad``.

A model without the hold uncertainty alone would move the FF input groups by
the 8 ps of that uncertainty, which the 5 ps tolerance finds by a small
margin (5.8 to 8.8 ps above sign-off in the case of the writer's models).

12.5 Release 1.5
----------------

Run H4 timed release 1.5's hand-off models (the ECO of R12) against
sign-off's W15S with both modes' SDC written in the SS session, as in earlier
releases. The hold of the five ``clk_core`` input groups read 5.7 to 6.0 ps
above sign-off, so those constraints hid that much input hold at FF: their
port budgets referred to the register nearest the mean clock arrival at SS,
whose early arrival at FF is 4.7 ps later than that of the register that
sign-off's FF session takes. Since commit 9b91fe7 each corner's session writes
its own SDC (section 2), and run H5 reads every hold row within 1.2 ps of
sign-off and every other row within 2.6 ps, but one: the SS setup of the
``scan_`` inputs reads 183.4 ps at the top against 188.5 ps in the block
session (-5.1 ps, so the check fails) and 188.0 ps in sign-off. The model is
the pessimistic side there. That port's buffer stands 94 um from its pin, so
the port net's 18.1 fF enters the model as a lumped pin capacitance; that
this accounts for the gap is likely but was not shown. The six bad cases
failed as expected in H5. The full tables are in the record of R12
(``runs/r12_window_count.rst``, section 7).
