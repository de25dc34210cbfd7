.. ============================================================================
.. g1_scan_enable.rst : scan enable timed in shift mode
.. ============================================================================

==========================================
Run Record: G1, Scan Enable Timed in Shift
==========================================

1. Finding
==========

The shift constraints held ``scan_en`` at 1 by case analysis and the
functional constraints held it at 0. The net from the ``scan_en`` port to the
SE pins of the 17,095 scan flops and the 131 clock gates was therefore timed
in no mode. In the whole sign-off run W2 of layout R4, the shift mode had
36,431 setup endpoints at SS, exactly as many as the functional mode, and
none of them was an SE pin.

2. Change
=========

The case analysis was taken out of ``constraints/gse_shift.sdc``, and
``scan_en`` joined ``scan_in`` with the shift mode's port budget, an input
delay of 0 to 4 ns from the mean clock arrival of ``clk_core``. The
functional constraints still hold it at 0. No exception was added. The
layout was not rebuilt, since the frozen layout R4 passed every timing
check that was run with the free enable (section 3), so the flow scripts are
unchanged.

The flow already leaves the enable free in its repairs after placement, the
tree and global routing, so they build its buffer tree. The routed netlist of
R4 holds the tree below, read with ``make enable-tree FLOW_DIR=R4BUILD/flow``
on the final views of R4 (DEF and the flow's SPEF of each corner) with the new
shift constraints. The slew limit in sign-off is 320 ps, and neither Liberty
nor the constraints limit fanout.

======================  =====================================================
Figure                  R4
======================  =====================================================
Sinks                   17,226 (17,095 scan flops, 131 clock gates)
Buffers and inverters   1,206 (1,122 from rebuffering, 82 hold buffers)
Depth                   36 cells, 7 hold buffers ahead of the port buffer
Largest fanout          37 loads (``net4918``)
Worst slew, SS          187.2 ps (SE of ``u_id_fifo.g_entry[85].u_gate``)
Worst slew, FF          106.5 ps (SE of ``u_heap.stage_word_q[1321]``)
Latest arrival, SS      5,651.9 ps, of which 4,000 ps is the input delay
======================  =====================================================

3. Sign-off
===========

The slack and electrical checks were run on R4 with the new constraints, by
the command below, in 8 minutes 24 seconds. The two ``-D`` entries point the
configuration at the build folder of R4 (``R4BUILD``) in place of the
checkout's own, which held no layout.

::

    signoff run signoff/gse.toml --only slack,electrical -j 4 \
        -D layout=R4BUILD/flow/final -D netlist=R4BUILD/syn/gse.v \
        --out build/signoff/shift_slack

::

    PASS  electrical   13 of 13 items passed, 502 s
    PASS  slack        36 of 36 items passed, 503 s
    figures: period_ns=1.25 setup_slack_ns=0.019367 hold_slack_ns=0.007068

The shift mode now has 53,657 setup endpoints at SS, 17,226 more than
before, and every one of the added endpoints is an SE pin whose worst path
starts at ``scan_en``. The figures before and after are compared in the
following table, in ps. The worst path of each mode and corner is unchanged,
so the enable adds no new worst path.

==========================================  ===========  ===========  ==================================================
Figure                                      W2           G1           Worst path (G1)
==========================================  ===========  ===========  ==================================================
Shift setup WNS, SS                         +1,193.7     +1,193.7     ``core_rst_n`` to ``u_core_reset_sync.stage1``
Shift hold WNS, FF                          +7.1         +7.1         ``u_query.beat_data[231]`` to its SRAM
Setup through ``scan_en``, SS               not timed    +4,493.1     SE of ``u_ctrl.ring_id[3][6]``
Setup through ``scan_en``, FF               not timed    +5,208.5     SE of ``u_distance.u_array0.group_sum[3][5]``
Hold through ``scan_en``, SS                not timed    +401.2       SE of ``u_id_fifo.g_entry[67].stored[26]``
Hold through ``scan_en``, FF                not timed    +204.8       SE of ``u_heap.flop_q[10]``
SE endpoints timed in shift                 0            17,226
Worst slew of the whole block, SS           234.7        234.7        ``hold59824/A``, not on the enable tree
==========================================  ===========  ===========  ==================================================

The constraint checks were run on R4 in the same way, by ``signoff run
signoff/gse.toml --only sdc,constrained,exceptions -j 4`` with the same
``-D`` entries and ``--out build/signoff/shift_sdc``, in 30 minutes 35
seconds. The port budget item ``input_delay/shift`` passes with ``scan_en``
at the shift budget, and ``held`` finds no enable that keeps one value in
every mode.

::

    PASS  exceptions   3 of 3 items passed, 1832 s
    PASS  constrained  19 of 19 items passed, 1833 s
    PASS  sdc          23 of 23 items passed, 1834 s
    figures: timed_endpoints=90444 exceptions=5 excepted_endpoints=8 max_delays_ns=1.25

Two recorded figures move with this change. ``timed_endpoints`` rises from
73,218 to 90,444 (the 17,226 SE pins) and ``exceptions`` falls from 6 to 5,
since the case analysis of the shift mode is gone. Both lie outside the 2% of
the ``record`` check against ``runs/signoff.csv``, so the next whole run must
write that file again with ``--record``.

4. Not Run
==========

The layout was not rebuilt, since it passed, and no whole sign-off was run.
The checks ``clocks``, ``gatesim``, ``structure``, ``crossings``, ``record``
and the rest of the sign-off were not run with the new constraints, and
``runs/signoff.csv`` was not written again. The functional mode's
constraints are unchanged.
