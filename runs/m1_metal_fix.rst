.. ============================================================================
.. m1_metal_fix.rst : qualification of the metal-only fix flow
.. ============================================================================

=============================================
Run Record: M1 to M3, Metal-Only Fix Flow
=============================================

1. Runs
=======

The metal-only fix flow was run on two qualification patches and one bad
patch, each from the hand-off layout, the kit-update ECO of layout R6 with
its one net rerouted (run W7E). The runs were made by ``make meco-patches
THREADS=8 METAL_JOBS=1`` in the checkout of run W7, pulled to commit a59666c,
whose layout stages are those of W7E. Patch B's stages up to its views were
made first by ``make PATCH=B meco-finish``, so that its whole sign-off could
start beside the other runs. Earlier runs of the same patches in the
development checkout, from the ECO before the reroute, found the faults of
the difference stage that section 3 lists. The runs are listed below.

====  ======================================================  ==================================
Run   What                                                    Result
====  ======================================================  ==================================
M1    patch A, revision byte of ``ID`` to 0x02                proved, timed, bench passes
M2    patch B, sticky ``STATUS`` bit ``WRITE_IGNORED``        proved, bench passes, every
                                                              sign-off check but the record
M3    bad patch, 32-bit ``SCRATCH`` register                  stops at the spare map, as meant
====  ======================================================  ==================================

2. Patches and Spares
=====================

The difference stage simulated the hand-off netlist and the patched synthesis
from the same random values, 16,384 of them, biased by bus so that address
decoders are reached. Every match of a patched net to a layout net, and every
mend, was checked on 65,536 new values when it was made, and the whole patch
again at the end, which both patches passed in one round. The figures of each
patch are given below.

=========================  ========================  ==================================
Figure                     M1, patch A               M2, patch B
=========================  ========================  ==================================
Changed endpoints          ``s_axil_rdata[0]`` and   ``s_axil_rdata[16]`` and the new
                           ``[1]`` inputs            register ``u_csr.write_ignored``
Patch form                 each endpoint from its    13 gates of the patched netlist,
                           old net and two layout    with 34 layout nets as inputs
                           nets
Spares used                3 INVx1, 4 NAND2x1        6 AO22x1, 1 DFFHQNx1, 3 INVx1,
                                                     10 NAND2x1, 7 NOR2x1
Clusters                   33, 35                    20, 28, 33, 35, 37
Farthest spare from pins   13.9 um                   25.6 um
Nets touched               14                        68
Nets rerouted beside them  177                       1,768
Cells changed              0 of 248,380              0 of 248,380
Layers of changed wiring   M1 to M7, VIA12 to VIA67  M1 to M7, VIA12 to VIA67
Router violations          0                         0
=========================  ========================  ==================================

The cells, fill and taps of both fixes keep their masters, places and
orientations (``eco/metal_report.py``, component by component), and the spare
check passes with every other spare still tied. The router's detailed routing
ripped up and rerouted the wires of neighbouring nets, 1,768 of them for
patch B, on M1 to M7. No wire or via reaches M8 or above. The new register of
patch B is the spare flop of cluster 33, clocked from the leaf
``clknet_leaf_13_clk_cfg`` of the register ``u_csr.list_base_reg[5][26]``.

3. Proofs, Bench and Timing
===========================

The results of each check in the release checkout are given below. The
netlist proof compares the fix's netlist with the patched synthesis (``make
meco-equivalence``), and the bench runs the patch's own test on the fix's
netlist from a random start. Patch B's timing is that of its whole sign-off
in section 4.

=============================  ==================  ==================================
Check                          M1, patch A         M2, patch B
=============================  ==================  ==================================
Netlist against synthesis      EQUIVALENT, exit 0  EQUIVALENT, exit 0
Bench test on the netlist      ``revision`` pass   ``write_ignored`` pass
Spare and layout checks        pass                pass
Change report                  pass                pass
Setup, func and shift, SS      +22.4 ps, +1,196.3  section 4
Hold, func and shift, FF       +14.3 ps, +14.3     section 4
=============================  ==================  ==================================

The timing of M1 is sign-off's slack check (``make meco-timing``, all 36
items passed), whose worst paths are those of the hand-off layout before the
fix (+22.4 ps setup at SS and +14.3 ps hold at FF in run W7S), so the fix lies
on no critical path.

The proof of patch B needs the names file that the spare map writes, which
gives the spare flop the name of the register that it stands for. In the
development checkout the same proof without it ended INCONCLUSIVE (exit 2),
with 545 registers unpaired. The proof against the patched RTL (``make
meco-equivalence-rtl``) was run in the development checkout on the ECO before
the reroute: it ended EQUIVALENT (exit 0) for patch A and INCONCLUSIVE (exit
2) for patch B with and without the name, with registers of ``u_nbr_list``
and ``u_csr`` left unpaired, and it is listed here as undecided for patch B.
It was not run in the release checkout, where ``make meco-patches`` was
stopped after patch A to leave the machine to the sign-off runs, and patch
B's checks and the bad patch were run as their own targets.

A first map of patch B in the development checkout, made before the matches
were checked on new values, was wrong on ``s_axil_rdata[16]``. Sign-off's
equivalence check failed on it and named that register, while the bench test
passed, so the bench alone does not show such a fault.

4. Sign-off of Patch B
======================

Run M2S was ``signoff run signoff/gse_meco.toml -D patch=B -j 6`` in the
release checkout, without ``--record``. Every check passed but two. The goals
hold the rate goal open as in the other configurations, and the record check
refused the run, because ``runs/signoff.csv`` has no reference row for
``gse_meco`` yet and only a run with ``--record`` writes one. That run was not
made, so patch B's sign-off ends in SIGNOFF FAIL on the record alone.

::

    PASS  frozen       9 of 9 items passed        base_layers, ports, pins, pin_order,
                                                  outline, V7, M8, V8, M9: 0 changes
    PASS  equiv        6 of 6 items passed        17629 of 17629 registers' next states
                                                  proved equal to the synthesised netlist
    PASS  drc          3 of 3 items passed, 3178 s
    OPEN  goals        1 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gse_meco: run once with --record, and commit it
    SIGNOFF FAIL gse_meco (not signed off): 28 passed; failed: record; open: goals;
        not applicable: antenna, rebuilt, levels, faults

The timing of patch B before and after the fix is given below, from the ECO's
sign-off (W7S) and from M2S, in ps.

==========================  ==============  ==============
Figure                      Before, W7S     After, M2S
==========================  ==============  ==============
Setup, func, SS             +22.4           +22.5
Hold, func, FF              +14.3           +14.3
Setup, shift, SS            +1,196.3        +1,196.3
Hold, shift, FF             +14.3           +14.3
Clock pin slew, worst       42.5            42.5
IR drop, worst rail         1.35%           1.36%
Power, workload run         62.7 mW         62.7 mW
Cells added, moved          n/a             0, 0
Nets rerouted               n/a             1,836
Branches covered            98.7%           98.9%
==========================  ==============  ==============

5. Bad Patch
============

The bad patch adds a 32-bit register, which needs 32 flops and their write
and read selects. The difference stage found 32 changed endpoints and built
a patch of 422 gates of the patched netlist with 32 new registers, and 649 of
its mapped cells found no free spare within reach. ``make meco-bad`` ran the
flow on it, which stopped at the spare map with exit 1 and named the missing
spares, before any database was opened, as below.

::

    METAL MAP FAIL: the patch needs spares that do not stand within reach:
        195 more AO22x1_ASAP7_75t_L within 45 um of (174.1, 149.8), 0 free there;
        16 more DFFHQNx1_ASAP7_75t_L within 45 um of (178.8, 124.8), 0 free there;
        57 more INVx1_ASAP7_75t_L within 45 um of (174.2, 108.1), 0 free there;
        151 more NAND2x1_ASAP7_75t_L within 45 um of (172.3, 144.2), 0 free there;
        170 more NOR2x1_ASAP7_75t_L within 45 um of (178.8, 124.8), 0 free there;
        60 more OAI22x1_ASAP7_75t_L within 45 um of (166.0, 120.1), 0 free there

The same target shows the change report refusing the kit-update ECO, which
moved and resized cells, as a metal fix, and the netlist proof refusing the
fix of patch A against the released synthesis.

6. Not Run
==========

The bench on the fixes' netlists ran the patch's own test only, not the
whole regression. Patch A had no whole sign-off run, only the slack check.
The RTL proofs were not run in the release checkout. ``make meco-patches`` as
one command was not run to its end: in the development checkout it was
stopped during the bad patch for a change of the difference stage, and in the
release checkout after patch A. Its parts ran as their own targets there.
