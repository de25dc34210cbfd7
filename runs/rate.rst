.. ============================================================================
.. rate.rst : workload rate window and list beat priority
.. ============================================================================

==========================================
Run Record: Workload Rate Window
==========================================

1. Stall Causes
===============

The workload run was measured with a scratch copy of the top level that
classified every counted stall cycle of the rate window, that is every cycle in
which no candidate beat entered the arrays and no response beat moved. That
probe was not committed, and its figures below cannot be rebuilt. The testbench
now prints the stall causes itself (section 5). With the window opening at
expansion ``D`` and ``MAX_EXPANSIONS`` 48 (seed 1), it found about 330 counted
stall cycles in six searches:

============================================ ========= ==============================
Cause                                        Cycles    Where
============================================ ========= ==============================
Head vector not yet due, response port idle  about 140 First 300 cycles of the window
List beat held at the response head          about 180 Throughout the window
Staging write buffer full, heap, other       about 10  Scattered
============================================ ========= ==============================

The first group is the pipeline's fill. Expansions ``D`` to ``2D - 1`` are all
extracted from the entry node's offers, and their vectors are requested only as
the visited table reaches their lists. The waiting vectors had been requested 40
to 160 cycles before, after the window had opened. The second group comes from
the list unit. A list beat waiting behind one that is still being written to the
list SRAM holds the fetch unit's head register, the skid fills behind it, and
``mem_rsp_ready`` falls while the arrays wait on a vector beat that is queued
behind.

2. Fixes
========

The rate window now opens at the first offer of expansion ``2D`` (specification,
section 8), and the workload's ``MAX_EXPANSIONS`` rose from 48 to 96, so the
window covers expansions 48 to 96. The controller's count of ended expansions
grew by one bit.

The list unit now gives a list beat that has waited a cycle on ``lrsp_*``
precedence over word reads, so the beat buffer empties in four cycles and the
response port restarts. This costs one flip-flop and one gate.

Two other changes were tried in the scratch copy and dropped. Writes first at
every list beat gave 351 and 352 M/s at seeds 1 and 2, because the ID stream
then starved. Letting a vector beat in the skid register pass a held list beat
gave 365 and 367 M/s at the cost of a 265-bit multiplexer, no better than the
priority rule alone.

3. Results
==========

The workload figures of the testbench are given below (``+seed=1``, with seeds
2 and 3 in brackets for ``mcand_per_s``).

=================================== ================ ================== =========== ======
Build                               mcand_per_s      port_mcand_per_s   cycles      Window
=================================== ================ ================== =========== ======
Before, MAX_EXPANSIONS 48           374.5 (378, 384) 216.9              32,301      From D
Before, MAX_EXPANSIONS 96           373.8 (370, 365) 218.6              42,583      From D
Window from 2D, MAX_EXPANSIONS 96   357.2 (360, 362) 216.7              42,795      From 2D
Window from 2D and list priority    368.6 (368, 370) 218.0              42,601      From 2D
=================================== ================ ================== =========== ======

The last line is the committed design. All 12 runs of the top-level testbench
pass at seed 1, as do the two unit bench makefiles in both simulators. The
model's expected files changed only for ``wide/workload``, which was
regenerated.

4. Open Items
=============

The goal of 400 M/s is not reached. Once the window opens at expansion 48 the
searches of ``wide/workload`` find only about 12 new neighbors per expansion,
against 24 before it, because the graph has 4,000 nodes and the search closes in
on its query. Below ``N`` = 16 the visited table and the list SRAM bound the rate
(specification, section 7), so a sustained figure of 400 needs either a larger
graph or two lookups a cycle in the list unit and the visited table. Neither was
attempted here.

Of the counted stalls that remain at seed 1, most are list beats held at the
response head during bursts of list beats, and the rest are vectors requested
late because the front end runs behind the arrays at this ``N``.

The priority rule slows the list unit where few IDs are new. In the list unit
bench with 5% new IDs the stream fell from 0.71 to 0.76 IDs a cycle to 0.69 to
0.71 (seeds 1 to 3), and ``revisit`` (``N`` about 8) took 112,425 cycles against
109,087 before, at seed 1 only.

Synthesis was not run for this change, so the cell count and logic depth were
not measured. The change adds two flip-flops and a few gates, and the new read
priority term adds one gate to the list SRAM's address select. The full bench
was run at seed 1 only, and the workload run at seeds 1 to 3.

5. Second Attempt
=================

The workload run now prints ``FIGURE stall_<cause>`` for every cause of a
counted stall (verification plan, section 5.1). At this record's committed
design it gave 672 stall cycles at seed 1, of which 362 were vector beats
behind a held list beat and 288 vectors not yet returned. A hold queue of three
list beats in the list unit then raised the figure to 385.3, 384.8 and 385.8 M/s
at seeds 1 to 3, as the run record of the list beat hold queue gives.
