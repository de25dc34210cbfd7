.. ============================================================================
.. k1_kit_margin.rst : frozen layout under the kit update's capacitance
.. ============================================================================

=================================================
Run Record: K1, Frozen Layout with the Kit Update
=================================================

1. Run
======

The routed layout of the frozen block (RTL 24ee5f6, the layout of W3) was
timed twice by sign-off, once with the kit's extraction rules and once with
the rules of the kit update, whose wire capacitance on M1 to M7 is 1.1 times
the kit's. The cells were the kit's in both runs, because the layout still
holds the banned ones. The updated views came from ``make kit-update`` and
passed ``make check-rc`` and ``make check-bad-eco``. The commands were those
of ``make kit-margin``, with the layout's folder given and 3 jobs:

::

    signoff run signoff/gse.toml        --only slack -j 3 -D layout=FROZEN --out OUT/signoff_kit
    signoff run signoff/gse_kit_rc.toml --only slack -j 3 -D layout=FROZEN --out OUT/signoff_update
    signoff run signoff/gse_kit_rc.toml --only electrical -j 3 -D layout=FROZEN --out OUT/signoff_update_electrical

Each slack run took about 9 minutes. The two sign-off runs were first made by
hand into other folders and moved under ``build/eco/margin``, and the
project's own timing (``eco/margin.tcl``) then read the parasitics of each for
the totals and the endpoint counts, on 3 threads in 10 seconds each. The whole
target was then run once as committed, as ``make kit-margin
FROZEN_LAYOUT=FROZEN MARGIN_DIR=build/eco/margin_make``, in 21 minutes with
exit status 0, and gave the same figures to the last digit.

The 45 updated Liberty views and the three SRAM views were also read into the
timer at all three corners, with every banned master looked up. All were read,
and no banned master was found.

2. Sign-off Slack
=================

Both runs passed every slack item. With the kit's rules the figures equal
those of W3, which shows that the runs time the same layout alike.

::

    kit rules      PASS  slack  36 of 36 items passed, 512 s
                   figures: period_ns=1.25 setup_slack_ns=0.019367 hold_slack_ns=0.007068
    updated rules  PASS  slack  36 of 36 items passed, 547 s
                   figures: period_ns=1.25 setup_slack_ns=0.008257 hold_slack_ns=0.009934

The worst paths of the functional mode are given below with their slack in ps.

====================  =========  =========  ==================================================================
Item                  Kit        Updated    Worst path (updated)
====================  =========  =========  ==================================================================
setup/func/SS         +19.4      +8.3       ``u_heap.compare_q[71]`` to ``u_heap.u_level4.u_macro/ce_in``
setup/func/TT         +200.7     +193.5
setup/func/FF         +279.9     +273.1
hold/func/SS          +38.3      +40.3
hold/func/TT          +21.1      +23.2
hold/func/FF          +7.1       +9.9       ``mem_rsp_data[252]`` to ``u_fetch.skid_data[252]``
setup/shift/SS        +1193.7    +1192.6    ``core_rst_n`` to ``u_core_reset_sync.stage1``
hold/shift/FF         +7.1       +9.9       as in the functional mode
====================  =========  =========  ==================================================================

With the kit's rules the worst hold path at FF was
``u_query.beat_data[231]`` to the query SRAM's ``wd_in[231]``. The extra
capacitance slows it more than the port path that is now the worst.

3. Totals and Endpoints
=======================

The project's own timing of the same parasitics gave the following summary
(slacks and totals in ps, and the counts of endpoints below 0, 10 and 20 ps).
Its worst setup slacks lie 1.0 and 2.0 ps below sign-off's and its worst hold
slacks within 0.3 ps. It reads the DEF and the kit's Liberty files as the
flow does, while sign-off reads its own database and copies, and the cause of
the difference was not traced. No endpoint fails at either corner, and the
total negative slack stays zero.

::

    kit rules
    corner check      wns_ps       tns_ps       <0      <10      <20
    ss     setup        18.4          0.0        0        0        3
    ss     hold         38.2          0.0        0        0        0
    ff     setup       280.2          0.0        0        0        0
    ff     hold          7.0          0.0        0        3      243

    updated rules
    corner check      wns_ps       tns_ps       <0      <10      <20
    ss     setup         6.3          0.0        0        4       29
    ss     hold         40.2          0.0        0        0        0
    ff     setup       274.0          0.0        0        0        0
    ff     hold         10.2          0.0        0        0        0

The four setup endpoints under 10 ps are inputs of the level 4 heap SRAM
(``wd_in[117]``, ``ce_in``, ``wd_in[91]`` and ``wd_in[193]``). The total
capacitance of the extracted nets rose from 170.8 pF to 187.8 pF (9.95%),
summed over the 113,265 ``*D_NET`` lines of each SS parasitics file, which
shows that the updated rules took effect on nearly every net.

4. Electrical Limits
====================

The electrical check of sign-off was run once, with the updated rules only,
and passed in 563 s. No pin is over its slew or capacitance limit in either
mode at any corner. The worst items at SS are given below. Fanout is not
limited by the Liberty views or the SDC, as sign-off notes.

::

    PASS  electrical   13 of 13 items passed, 563 s
    slew/func/SS         0 pins over; worst hold59824/A 0.2575 ns (at most 0.32)
    capacitance/func/SS  0 pins over; worst _120959_/Y 7.807 fF (at most 23.04)
    port_buffers         0 ports meet logic with no buffer or pad between

The electrical check was not run with the kit's rules in this run. W3 passed
it on the same layout.

5. Outcome
==========

The kit update's capacitance uses 11.1 ps of the 19.4 ps setup reserve and
leaves +8.3 ps at SS, and hold at FF gains 2.8 ps. The ECO therefore needs no
timing repair for the capacitance alone. Its repairs are the 1,923 banned
instances, and the replacement cells must not cost more than the 8.3 ps left
on the level 4 heap SRAM paths.

Not run here: the TT corner in the project's own timing, the clock, sdc,
power and drop checks under the updated rules, and any check of the banned
cells' replacements, which belong to the ECO.
