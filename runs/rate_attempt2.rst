.. ============================================================================
.. rate_attempt2.rst : list beat hold queue for the rate window
.. ============================================================================

==============================================
Run Record: Rate Window, List Beat Hold Queue
==============================================

1. Cause
========

The workload run now prints the cause of every counted stall cycle of the rate
window (verification plan, section 5.1). At the frozen RTL (24ee5f6) it gave
the lines below at seed 1, beside ``FIGURE mcand_per_s 368.6``::

    stall causes: 8419 counted cycles, 7747 with a candidate beat, 672 stalled, 3879 window offers
    FIGURE stall_vector_late 288
    FIGURE stall_list_beat 362
    FIGURE stall_staging_full 5
    FIGURE stall_heap 11
    FIGURE stall_other 6

More than half of the stalls were vector beats waiting behind a list beat that
the list unit could not take. The list unit had one beat buffer, which writes
its beat to the single-port list SRAM as four words, so a burst of list beats
held the fetch unit's head register for up to 16 cycles. The skid register then
filled and ``mem_rsp_ready`` fell while the arrays waited on a vector beat
queued behind. The candidate FIFO was never empty in a counted stall, so every
other stall was a vector that had been requested and had not come back.

Note that the arrays are busy for two counted cycles per candidate, so the
window of seed 1 gives at most 800 times 3,879 over 7,747, or 400.6 M/s, and
the goal of 400 leaves room for about 10 stall cycles.

2. Fix
======

The list unit's beat buffer now has a hold queue of three beats in front of it
(unit interfaces, section 3.2). A list beat that arrives while the buffer is busy
is taken into the queue, and the buffer loads from the queue as it frees. A
list arrives as four beats that are due together, so the buffer and three held
beats take a whole list, and its burst leaves the fetch unit's head at once.
Writes still go ahead of word reads once a list beat has waited a cycle on
``lrsp_*``, which now happens only with the queue full.

Depths of one to four beats were measured in scratch copies before the choice,
with the workload run at seeds 1, 2 and 3.

=========== ===================== =====================
Hold beats  mcand_per_s           stall_list_beat
=========== ===================== =====================
0 (before)  368.6, 368.2, 369.8   362, 375, 348
1           381.9, 381.5, 378.8   169, 178, 170
2           383.2, 384.4, 381.9   153, 118, 145
3           385.3, 384.8, 385.8   140, 64, 70
4           388.0, 386.7, 385.6   35, 42, 84
=========== ===================== =====================

Each held beat costs about 262 flip-flops. Three beats were kept, since that is
the depth a single list needs and a fourth gave about 1.5 M/s more.

3. Results
==========

The workload figures at seeds 1, 2 and 3 (``make -C tb run-workload SEED=N``)
are given below, before at commit 7e14cfe (RTL 24ee5f6) and after at commit
c1e166c.

=================== ========== ========== ========== ========== ========== ==========
Figure              Before 1   Before 2   Before 3   After 1    After 2    After 3
=================== ========== ========== ========== ========== ========== ==========
mcand_per_s         368.6      368.2      369.8      385.3      384.8      385.8
Counted cycles      8,419      8,433      8,397      8,058      8,072      8,044
Stall cycles        672        684        653        308        323        300
stall_vector_late   288        285        281        155        245        210
stall_list_beat     362        375        348        140        64         70
stall_staging_full  5          6          4          4          7          7
stall_heap          11         10         15         3          4          9
stall_other         6          8          5          6          3          4
stall_front_end     0          0          0          0          0          0
stall_not_requested 0          0          0          0          0          0
=================== ========== ========== ========== ========== ========== ==========

``FIGURE window_new_neighbors`` read 13.76 or 13.77 in every run and
``port_mcand_per_s`` rose from 218.0 to 230.3 at seed 1. The counted cycles
are those of the probe's line, which equal the change of ``WINDOW_CYCLES`` in
all six runs.

Synthesis and placement were run with ``make place THREADS=3`` on both commits,
in separate build folders. Cells are those of ``scripts/cell_count.py`` on the
synthesized netlist, and timing is that of the placement reports, on estimated
wires and ideal clocks.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
Logic cells                 64,704       66,282
Logic cells of u_nbr_list   2,601        4,741
Standard cells placed       95,035       97,225
Cell area (um2)             31,190       31,647
Setup WNS at SS (ps)        -4.3         +9.5
Setup TNS at SS (ps)        -4.3         0
Hold WNS at FF (ps)         +7.6         +10.4
=========================== ============ ============

The worst setup endpoint is a product register of a distance array in both
runs, so the difference in WNS is the placement's own spread. The worst
endpoint of the fetch unit after the change is ``head_data`` at +79.8 ps,
whose enable now follows the hold queue's ready.

The full top-level testbench passed all 12 runs at seed 1 in Verilator, and
the workload run also in the four-state simulator with the same figures. The
three reset runs passed from random starts (``make -C tb random-start``), and
``core_reset`` and ``both_reset`` in the four-state simulator. The
list and fetch unit bench passed at seeds 1 to 3 in Verilator and at seed 1 in
the four-state simulator. Its ID stream with 5% new IDs rose from 69 to 71
items per 100 cycles to 70 to 78. The staging and distance bench passed at seed
1. The case files were not changed.

5. Depth at the Frozen Outline
==============================

The outline has been fixed since the RTL freeze (specification, section 11),
so added cells raise the starting utilization, which the layout check holds
within 0.5 of 52%. The floorplan of the three-beat queue read 52.62%, so the
queue was cut to two beats, which reads 52.36% (cell area 12,140.7 um2 against
11,928.2 um2 at freeze). The runs below were made at the two-beat RTL with the
committed testbench, in the two-state simulator at seed 1 unless noted.

=========================== ============================ ==========================
Figure                      Three beats                  Two beats
=========================== ============================ ==========================
mcand_per_s, seeds 1, 2, 3  385.3, 384.8, 385.8          383.2, 384.4, 381.9
stall_vector_late           155, 245, 210                190, 196, 208
stall_list_beat             140, 64, 70                  153, 118, 145
Starting utilization        52.62%                       52.36%
Top bench, 12 runs          pass                         pass
=========================== ============================ ==========================

Placement, the clock tree and routing of the two-beat RTL are given in the
runs table (layout R5).

4. Not Run
==========

The heap bench and the visited, results and register benches were not run,
because the change touches none of their units. Clock tree, routing and
sign-off timing were not run on the new RTL, nor coverage, mutants and the
equivalence proof, so the routed figures of the README still belong to RTL
24ee5f6. The run length of the workload fell from 42,601 to 40,771 cycles, so
the reference figure ``bench_cycles`` of ``runs/signoff.csv`` no longer holds.

The sign-off bench check, ``signoff run signoff/gse.toml --only bench``, was
run once on commit c1e166c and passed::

    PASS  bench        16 of 16 items passed, 75 s
    figures: bench_mcand_per_s=385.3 bench_port_mcand_per_s=230.3 bench_port_bound_mcand_per_s=353.5 bench_mean_new_neighbors=15.19 bench_cycles=40771

Two changes of the read priority were tried in scratch copies with the hold
queue and dropped. Letting a word read go first while fewer than three words
wait gave 384.2, 387.8 and 385.6 M/s, and letting it go first whenever a beat
has not waited gave 383.5, 385.7 and 383.1 M/s, no steady gain over 385.3,
384.8 and 385.8.

The goal of 400 M/s is still not reached. Of the remaining stalls, most are
vectors requested late, since in the window the list unit and the visited
table supply about 14 new IDs per expansion from lists of 32 at one ID a
cycle, and the rest are list beats of two lists that arrive together. A scratch
count at seeds 1 and 2, over the whole of each search rather than the window,
found the head vector of such a stall requested about 147 cycles before on
average, so the lead that the front end builds does not cover the long end of
the memory's latency.
