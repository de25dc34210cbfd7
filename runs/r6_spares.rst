.. ============================================================================
.. r6_spares.rst : frozen layout R6 with spare cells, its ECO and views
.. ============================================================================

==================================================
Run Record: R6, R6E and R6V, Layout with Spares
==================================================

1. Runs
=======

Layout R6 is the frozen block of RTL 442c67f with the spare cells of the
floorplan document, section 9. Its flow differs from that of R5 only by the
spare stage after the first global placement, and the outline, floorplan,
pins and grid are those of R5. Run R6 built it in the development checkout
at commit fad3f91 (``make finish THREADS=8``), run R6E applied the kit update
and the ECO to it (``make eco-finish``), and run R6V wrote the hand-off views
at commit f292b3e (``make handoff``) beside sign-off's slack check of the ECO.
Run W7 (``runs/w7_make_signoff.rst``) rebuilt all three from a clean checkout
and gave routed DEFs of the same content, so the sign-off figures of W7
belong to these layouts. The flow's own figures are given below, in ps.

==========================  ========  ========  ========  ===========  ===========
Stage of R6                 Setup SS  TNS       Hold FF   Cells        Router
==========================  ========  ========  ========  ===========  ===========
Placement                   -15.8     -32.7     +7.8      97,327       n/a
Clock tree                  +0.4      0         0.0       n/a          n/a
Global routing              +9.9      0         +20.0     n/a          n/a
Final views                 +19.1     0         +11.5     115,291      0 violations
ECO final views (R6E)       +7.2      0         +13.7     115,556      0 violations
==========================  ========  ========  ========  ===========  ===========

The cell counts of the table include the 1,200 spare and tie cells.
Global routing repaired 6,086 hold endpoints with 8,068 buffers. The repair
reported that it left the 48 spare tie nets as they were (RSZ-9918), since
each ties about 50 pins and they are held from the repairs.

2. Spares
=========

``make check-spares`` on the routed DEF of R6 and on that of its ECO gave the
lines below. The ECO kept all 1,200 spare and tie cells.

::

    figure spare_cells 1152
    figure spare_share_pct 1.01
    ok    unused spares have their inputs on the cluster tie and no output wired
    figure reach_um 43.9
    figure control_median_um 11.6
    figure other_median_um 18.6
    figure start_utilization_pct 52.36
    figure start_utilization_with_spares_pct 52.6
    ok    1200 spare and tie cells keep the master, place and orientation of the start layout
    SPARE CHECK PASS

The spares by master are 192 NAND2x1, 192 NOR2x1, 144 INVx1, 96 BUFx2, 48
XOR2x1, 48 XNOR2x1, 96 AOI22x1, 48 OAI22x1, 96 AO22x1, 48 DFFHQNx1, 48 SDFHx1,
48 TIEHIx1 and 48 TIELOx1, with 48 more TIELOx1 that tie the inputs.

3. ECO of R6
============

The ECO replaced the 2,296 banned instances of six masters and changed 877
other logic cells, 0.77% of the 114,091 logic cells of R6, against 2.67% for
the ECO of R5. ``scripts/eco_changes.py`` gave the lines below.

::

    frozen logic cells                   114091
    ECO logic cells                      114356
    spare and spare tie cells              1200     1200  (not counted, must not change)
    banned replacements                    2410
    other changes                           877  0.77% of the frozen logic cells
    ECO CHANGES PASS

The ECO's equivalence check of sign-off now takes as its reference the RTL
synthesized with the kit update's views (``make eco-synth``), which holds no
banned cell and is independent of the layout. Run before W7 with ``--only
equiv`` on R6E, it passed with every point proved.

4. Hand-off Views
=================

Run R6V wrote the views from one extraction made in OpenROAD from the ECO's
DEF, as sign-off makes it. The worst slacks agree with sign-off's slack check
of R6E, as the integration notes give in section 2.

::

    handoff ss with port drivers setup 22.4 ps hold 35.3 ps
    handoff ff with port drivers setup 291.5 ps hold 14.3 ps
    sign-off slack: setup/func/SS 0.022436 ns, hold/func/FF 0.014286 ns

5. Not Run
==========

The flow's stages of R6 were not compared with those of R5 path by path. The
drop of the spare tie nets' loads on their tie cells is judged by sign-off's
electrical check only.
