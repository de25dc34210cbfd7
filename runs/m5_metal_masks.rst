.. ============================================================================
.. m5_metal_masks.rst : metal fixes that keep the untouched wires
.. ============================================================================

===================================================
Run Record: M5A and M5B, Metal Fixes on Held Wires
===================================================

1. Runs
=======

Runs M5A and M5B are the metal fixes of patches A and B on the hand-off
layout of release 1.1, the kit-update ECO of layout R7, in a checkout of
commit 44fa8af with the changed route stages of section 3. The hand-off
build is that of run M4, made on 8 threads. Every stage stamp holds the
thread count, so a call on 4 threads would have rebuilt the frozen layout
and the ECO from synthesis. The calls therefore named the ECO's database and
final views with ``-o``, and make took them as they were. Each patch ran the
targets below, with ``PATCH=A`` or ``PATCH=B``.

::

    HOLD="-o build/eco/route.odb -o build/eco/final/gse.def -o build/eco/final/gse.v \
          -o build/eco/final/gse.gds -o build/eco/final/gse_ss.lib -o build/eco/final/gse_ff.lib"
    make $HOLD PATCH=A THREADS=4 METAL_JOBS=2 meco-finish
    make $HOLD PATCH=A THREADS=4 meco-spares meco-report meco-equivalence meco-bench
    make $HOLD PATCH=A THREADS=4 METAL_JOBS=2 meco-timing
    make $HOLD PATCH=A THREADS=4 meco-masks meco-equivalence-rtl
    make THREADS=4 meco-bad-masks

The patched synthesis ran again on 4 threads and gave the same netlist as in
M4, so the difference, the spares and the plan of each patch are those of
M4. The "before" figures are those of M4 and of its GDS files, which the
mask report read before M5 replaced them. The trials named below ran the
stage scripts by hand in a scratch folder of the same build.

2. Cause of the Reroutes
========================

In M4 the router rerouted 1,474 nets beside the 14 that patch A touched,
and 4,694 beside the 68 of patch B, on M1 to M7. The connect stage changed
only the touched nets, and a detailed route of the unchanged hand-off
changed nothing. A trial that removed the wire of one net of the hand-off
and routed it again changed 1,406 other nets, by short M1 stubs and metal
patches that the router adds or removes on every net that it loads as
routed. Around patch B these patches then broke spacing rules in 2,727
places, 2,716 of them on M1 (the log lines below), and the repair pass that
followed rerouted more nets.

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 2727 violations.
    Viol/Layer          M1     M2     M4
    Metal Spacing     2716      9      2

Setting the untouched nets to dont_touch left 2,949 of the reroutes of
patch B, so that was not taken. A wire type of FIXED on those nets left all
of them as drawn.

3. Fix
======

The route stage (``eco/metal_route.tcl``) marks the wires of every net that
the fix does not touch as FIXED, routes, and gives the nets their own wire
type back before the database is written. A pass that leaves violations
releases the held nets that its markers name, and those on the cells within
5 um of a marker, and routes again. A pass after that releases every net, as
the fix was routed before. The stage stops when the final check of the
router finds a violation or an open. The FIXED wires did not stall the
router here, and the held pass took 6 s on 4 threads.

The connect stage (``eco/metal_connect.tcl``) first reads the plan without
changing anything, to find the layout nets that only gain pins. The global
router's incremental session removes the wires of every net whose pins
change, so the wires of those nets are detached from them during the session
and attached again after it. The router then adds only the branches to the
new pins. The nets that lose a pin (the tie nets of the taken spares and an
endpoint's old net) and the new nets are routed whole.

The figures of the route stage are given below.

=========================================  =============  =============
Figure                                     M5A, patch A   M5B, patch B
=========================================  =============  =============
Nets touched                               14             68
Touched nets that keep their wires         3              35
Nets held FIXED                            119,124        119,090
Violations after the held pass             0              0
Passes with released nets                  none           none
Held pass, wall time                       5.9 s          5.8 s
=========================================  =============  =============

4. Proof of Patch B against the RTL
===================================

The proof of M4 ended INCONCLUSIVE (exit 2) with 547 registers without a
partner. The hints of the patched synthesis pair every RTL register with a
synthesized one by name, and the new register ``u_csr.write_ignored`` had
no partner there, since the fix builds it from the spare flop
``spare_c33_dffhqnx1_1``. The hints therefore left one point open, the data
of ``s_axil_rdata[16]``, and the search without them found no partner for
547 registers. The report read as below.

::

    hints: ladder: budget-exhausted: 1 compare points are not decided: _19995_[16]@1
    diagnosis: 547 registers have no partner
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

A trial that only gave the spare flop its twin's name left 74,278 points
undecided. The patch register holds the value of its twin's QN pin, and the
spare map keeps that polarity, so the spare flop holds the complement of
the twin's state. The map now writes this into ``registers.txt`` (a third
word, ``inverted``). Both proof scripts read it, give the spare flop its
twin's name, and in their copy of the netlist put an inverter on its data
input and one on its output. The copy keeps the netlist's function, and the
flop then holds the twin's state. The proof of patch B ended EQUIVALENT
(exit 0) in 62 s, and that of patch A passed again in 56 s.

5. Results
==========

The figures of each patch before (M4) and after (M5A, M5B) are given below.
A differing piece is a polygon of the XOR of the hand-off GDS and the fix's
GDS on one mask, through the cell hierarchy (``make meco-masks``).

================================  ================  ================  ================  ================
Figure                            Patch A, M4       Patch A, M5A      Patch B, M4       Patch B, M5B
================================  ================  ================  ================  ================
Nets touched                      14                14                68                68
Nets rerouted beside them         1,474             0                 4,694             0
Mask layers that differ           13                9                 13                13
Differing layers                  M1-M7, V1-V6      M1-M5, V1-V4      M1-M7, V1-V6      M1-M7, V1-V6
Differing pieces, metal           2,880             556               24,881            2,392
Differing area, metal (um2)       6.73              2.71              60.03             24.81
Differing pieces, via             736               219               8,800             885
Router violations, opens          0, 0              0, 0              0, 0              0, 0
Netlist against synthesis         EQUIVALENT        EQUIVALENT        EQUIVALENT        EQUIVALENT
Netlist against patched RTL       EQUIVALENT        EQUIVALENT        INCONCLUSIVE      EQUIVALENT
Bench test on the netlist         pass              pass              pass              pass
Spare, layout, change report      pass              pass              pass              pass
Slack check, 36 items             pass              pass              pass              pass
Setup at SS, hold at FF (ps)      +19.6, +14.3      +19.6, +14.3      +19.6, +14.3      +19.6, +14.3
================================  ================  ================  ================  ================

The cells, fill and taps of both fixes keep their masters and places, and
no base layer and none of the masks V0, V7 to V9, M8 and M9 differs in any
of the four GDS files. The bad case of the mask report (``make meco-bad-masks``)
failed as meant on the text file ``tests/cases/masks_bad/unreadable.gds``.

6. What Stays Open
==================

The wires that still change are those of the touched nets. The new nets and
the opened nets are routed whole, and the extended nets get their branches.
These are not held, so the router may also clean their patches. Patch B
still changes M6, M7, V5 and V6, because the router took M5 to M7 for
several of its new nets and branches (``metal_B_0``, ``metal_B_21``,
``net880``) and rerouted the tie net ``spare_c28_tie_net``, whose old wire
ran on M5 and M6. A trial that held the new and opened nets to M2-M4 (by
``set_net_routing``) still changed M5 to M7, through that tie net and the
branches, so it was not taken. A fix that must keep the upper masks would
also need the opened nets' wires kept and cut at the pins that leave them.

The release passes of the route stage were not needed by either patch. The
first was run once in a trial with 20 markers forced from an earlier report
(2,184 nets released, no reroute beside the touched nets). The last was not
run. Of sign-off, only the slack check was run, and the frozen, drc and
equivalence checks of the fixes were not. ``make meco-checks`` and
``make meco-patches`` were not run as single commands, but their parts were
run as their own targets, as section 1 lists. After the last edits of the
two route stages (a comment and the reading of the router's report), both
patches were routed again and gave the same DEF and netlist, and their mask
reports were made again from the new GDS files. The mask report takes about
8 minutes and 2 GB a patch.

One call of ``make meco-masks`` without the ``-o`` flags rebuilt the
synthesis, floorplan and placement of R7 on 4 threads before it was
stopped during the clock tree stage. The synthesis stages came out byte for
byte as those that the ECO's proof had copied, and the clock tree stage run
from the rebuilt placement, in a scratch folder, wrote a ``cts.odb`` equal
byte for byte to that of R7, so the thread count does not change these
stages. The stage stamps were set back to their 8-thread values, and R7's
clock tree, route and every later stage were not touched.
