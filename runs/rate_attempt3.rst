.. ============================================================================
.. rate_attempt3.rst : front-end arrival check, reviewed, built and measured
.. ============================================================================

==========================================
Run Record: Arrival Check in the Front End
==========================================

1. Result
=========

The arrival check is the third attempt at the throughput goal of 400 M
candidates/s, against 368.6 M/s measured in the workload run at RTL 24ee5f6.
It was drafted as a change to the list unit and the visited table, aimed at
the list SRAM, and then put through the design review of the change. The
review showed that the change as drafted does not keep the offers equal to the
reference model's, and that its cells do not fit the frozen outline. The change
was therefore not built, and the rate stays at 368.6 M/s. No RTL was written
and no bench or synthesis was run for it.

The change was later built with every fix of the review, on its own branch
from commit cb391c2, and measured there. Section 9 gives that form and its
results. It reaches 389.9 to 391.8 M/s with offers equal to the reference
model's in every run, and it adds 4,857 um2 of cells. Its layout (run Y2)
routes and meets timing in the frozen outline, but starts at 61.11%
utilization against the specification's 52%. The goal is not met, and the
outline rule is broken, so the decision of section 7 stands.

2. Mechanism
============

The change was aimed at the list SRAM, whose single port spends 16 write and 16
read cycles on a list that waits there. It keeps the writes and cuts the reads
of a list to about ``(N + 4) / 2 + 2`` words.

Every layer-0 list beat is checked against the visited table as it enters the
beat buffer. An ID that the table holds at that moment is called found, and
every other ID a survivor. Up to four checks are made a cycle, at most one per
bank, below the clear, the stage-1 read and the drain of the pending write in
priority. The beat is then written to the list SRAM with its survivors packed
from the first half of the beat and its found IDs from the last, so the
survivors of a beat with ``m`` of them are read in ``ceil(m / 2)`` words. The
beat buffer holds two beats, one being checked and one being written.
Upper-layer lists are not checked.

At the list's turn the word fetch skips a found ID, unless an eviction has
touched its set since the check, in which case the ID is read and looked up
like a survivor. Each list slot keeps a found mask, and for each found ID a
record of its bank and set and a touched bit. Every eviction in stage 3 is
compared with all 512 records, and a match sets the touched bit.

A record can be touched after its ID was skipped, by an eviction from an item
ahead of it in the same list. The next item of the list then carries the
skipped positions to stage 3, where their touched bits are tested. If one is
set, the item makes no insert and no push, the front end is flushed, and the
word fetch restarts at the earliest such position. The draft's case for equal
offers is that the table changes only by inserts in stage 3, which stay in
list order. A found ID whose record is still untouched is then held by the
table when the model looks it up, so skipping it changes no offer.

3. Workload Figures
===================

The figures below were measured in the testbench's workload run at seed 1, RTL
24ee5f6, with a scratch probe that classified each list ID and beat. The probe
was not committed. It covers every expansion of the run, not only the rate
window.

============================================== ==================================
Figure                                         Seed 1, whole run
============================================== ==================================
Layer-0 lists                                  576, every one of 32 IDs
Words taken straight from the beat buffer      96 of 9,216 (1.0%)
Lists with no SRAM read                        0
Lookups, hits                                  18,438, 9,689
New neighbors a list ``N``, mean               15.19
IDs checked, all beats                         18,776 (18,432 layer 0, 344 upper)
IDs found on arrival                           7,492
Found and still held at the list's turn        7,326
Found and evicted before the list's turn       166 (2.2%)
Found, with an eviction in the set since       363 (4.8%)
Survivor words ``ceil(m / 2)``, all beats      6,375 in 2,408 beats
Evictions, searches                            1,128, 6
``mcand_per_s``                                368.6
============================================== ==================================

Two lines of the table include upper-layer lists. The IDs checked include the
344 IDs of their 104 beats. The survivor words include those 104 beats, which
hold at most four words each, so the 2,304 layer-0 beats take between 5,959
and 6,375 of them. All 7,492 found IDs are layer-0 IDs, because the table holds
no entry of the current epoch during the upper walk. Note that a list waits in
the list SRAM in nearly every case, so it costs 16 writes and 16 reads of the
single port.

The rate window was counted with a stall probe bound into the testbench, on
the same RTL at seeds 1 to 3. In the window the busy cycles are two a
candidate at every seed. At seed 1 the window holds 3,879 candidates in 8,419
counted cycles, with ``N`` of 13.76, and its cycles are given below.

============================================== ===========
Counted cycle                                  Seed 1
============================================== ===========
Busy                                           7,747
Stall, head vector late                        288
Stall, list beat held at the response head     362
Stall, other                                   22
============================================== ===========

With no stall at all the window figure would be 800 x 3,879 / 7,747 =
400.6 M/s. The goal of 400 M/s therefore leaves room for 11 stall cycles at
seed 1, and a change must remove nearly all 650 cycles of the two main causes
to reach it.

4. Cycle Budget
===============

The budget of one list of 32 IDs is given below in cycles for ``N`` new
neighbors. ``M`` is the number of IDs read and looked up at the list's turn,
taken as ``N + 4`` from the workload and at most 32. The SRAM column counts the
16 writes and the reads, with two words of packing loss a list below ``N`` =
32. A list is in order when its beats are taken from the beat buffer at its
turn and need no read.

=== ==== ============= ============= ======= =========
N   M    SRAM (out/in) Today (SRAM)  Lookups Datapath
=== ==== ============= ============= ======= =========
8   12   24 / 16       32            12      16
12  16   26 / 16       32            16      24
16  20   28 / 16       32            20      32
32  32   32 / 16       32            32      64
=== ==== ============= ============= ======= =========

The rates that follow are given below in candidates a cycle. The front-end
columns leave out the response port, whose bound ``N / (2N + 4)`` is given
beside them and lies below 0.5 at every ``N``. The window figure does not count
the cycles in which the arrays are idle while a response beat moves, so the
port limits the rate over all cycles but not the window figure.

=== ============= ============= ==================== ===================
N   Port bound    Today         Check, out of order  Check, in order
=== ============= ============= ==================== ===================
8   0.400         0.250         0.333                0.500
12  0.429         0.375         0.462                0.500
16  0.444         0.500         0.500                0.500
32  0.471         0.500         0.500                0.500
=== ============= ============= ==================== ===================

For a list out of order the list SRAM still binds while
``16 + (N + 4) / 2 + 2`` exceeds ``2N``, that is below ``N`` = 13.3. The
arrival checks and lookups take ``(32 + M + N) / 4 = 9 + N / 2`` cycles of the
four banks together and bind only below ``N`` = 6.

Summed over the 576 lists of the workload, the list SRAM takes 18,432 cycles
today against 17,486 datapath cycles, which allows 379.5 M/s. With the check,
the estimate above gives 576 x 18 + (8,743 + 4 x 576) / 2 = 15,892 SRAM cycles.
The measured words give 9,216 writes, 5,959 to 6,375 survivor reads and 363 to
1,089 reads of touched found IDs, since a touched ID in a packed word can take
up to three reads (design review, section 1.4, finding A6). That is 15,538 to
16,680 cycles, below the datapath's 17,486 in every case. Restarts were not
counted. The lookups fall from 18,438 to about 11,300 (10,940 survivors and 363
touched IDs).

The list SRAM would then no longer bind on the workload. It reaches the window
figure only through the two stall causes of section 3, however, and the design
review of the change found that the checks lengthen the hold of a list
beat rather than shorten it (finding A4). The draft expected 390 to 400 M/s
from the change and did not claim the goal.

5. Review Findings
==================

The design review of the change worked cases through it against the reference
model and recomputed its budgets. Its thirteen findings are listed, with their
failing cases and covers, in the design review, section 1.4.

Five of them (A1, A2, A3, A6 and A7) are cases in which a natural reading of
the draft offers a different set of IDs from the model, or hangs. The guard
must test only the positions skipped since the previous item of the same list.
A slot, its arrived bits, records and token must be kept until the list's end
marker leaves stage 3. The flush must also cancel the list SRAM read in
flight. Every word-queue entry needs a mask of the halves it emits, and an
eviction must set its touched bits in the next cycle. With these fixes an
abstract model of the word fetch, the guard and the stage-3 order matched the
reference model in 20,000 random cases, and without the first one it gave
1,903 mismatches.

Finding A4 is the beat hold. A beat whose eight IDs share bank 0 needs at
least eight check cycles against its four writes, and under the lookup traffic
of ``N`` = 16 a Monte Carlo with uniform banks put 59% of beats above four
cycles. Findings A8 and A9 corrected the figures and tables of the draft, as
in sections 3 and 4 above. A10 removed the check forwarding as never used, A11
found up to 16 restarts a list and proposed a simpler guard at the word fetch,
A12 dropped ``EMPTY_ID`` from the survivors, and A13 added a layer flag per
slot and the reset cost of the records. A5 is the area of section 6.

6. Cost against the Frozen Outline
==================================

The draft's cost estimate is given below. It was not synthesized.

================================ ========= ==============================
Part                             Flops     Gates (two-input equivalent)
================================ ========= ==============================
Records, found masks, touched    6,208     about 1,000 for enables
Eviction compare (512 x 10 bits) 0         about 7,000
Second beat of the beat buffer   262       about 300
Check issue and forwarding       about 300 about 1,500
Beat packing and word fetch      about 100 about 1,500
Stage-3 guard and flush          about 50  about 500
Total                            6,920     about 11,800
================================ ========= ==============================

At 0.3 um2 a flop and 0.0583 um2 a two-input gate (NAND2xp33, RVT) this is
about 2,764 um2 of cells. The 18,720 flops and gates are about 17% of the
108,549 placed cells. The
review found the eviction compare undercounted at about 13,600 gate
equivalents (791 um2) in place of 7,000, and the reset of the records adds
about 300 um2, so the figure is a lower bound.

The frozen core is 333.072 um by 166.590 um (55,486 um2). It holds 16,910 um2
of macros and 11,928 um2 of cells, 51.97% at the floorplan, which leaves
0.52 x 55,486 - 28,838 = 15 um2 to the 52% starting utilization of the
specification. The outline with and without the change is given below.

=============================== ============== ==============
Figure                          Frozen         With the check
=============================== ============== ==============
Cells and macros (um2)          28,838         31,602
Utilization in the frozen core  51.97%         57.0%
Core at 52% (um)                333.1 x 166.6  348.6 x 174.3
Die at 52% (um2)                57,664         about 63,050
=============================== ============== ==============

Keeping 52% would make the die 9.3% larger than the specification's limit of
57,664 um2. The cheapest variant the review found, the guard at the word fetch
with records of 8 bits, still exceeds the headroom by two orders of magnitude.

7. Decision
===========

This section gives the decision before the change was built. Section 9
gives the built form, whose layout confirms it. The arrival check is not
built. As drafted it breaks the equality of the
offers with the reference model, and its fixed form still needs about 2,764
um2 of cells that the frozen outline cannot hold at 52% starting utilization.
The area limit stands, so no form of the change fits. The rate goal stays
open at 368.6 M/s with its cause in the pending list of sign-off. Any later
attempt must remove nearly every vector-late and list-beat-held stall of the
window, since the window figure reaches at most 400.6 M/s with none.

8. Not Run
==========

No RTL was written and no bench, synthesis, placement or equivalence proof
was run for the change. The equivalence evidence rests on an abstract Python
model of the fetch, guard and stage-3 order with a window of ten items and
random check times, not on cycle-accurate RTL. No Murphi model of the change
was written or run. The workload figures were not measured again after the
draft, and the beat-hold figures come from the Monte Carlo with uniform banks,
not from the workload. The eviction fan-out to 512 records was estimated at 300 to 350 ps
against 442 ps of slack on the stage-3 insert path of the frozen layout, and
was not placed or timed. Scan balance, IR drop, the clock tree and the effect
on the kit-update ECO were not checked.

9. Built Form
=============

9.1 Change
----------

The change is not part of the design. It stands on the branch
``rate-attempt-3`` of this repository (commit a108b53), with its section of
the specification (section 11.1, Arrival Check), its RTL, the abstract model
behind ``make check-arrival`` and its bench updates, and the commands of this
section run on that branch. The arrival check was built as that section
describes it, in ``gse_nbr_list`` and ``gse_visited`` with the wiring in
``gse``. The head of the list unit's hold queue is checked, one ID a bank a
cycle, at the lowest priority on each bank. The beat moves to the beat buffer
in the cycle of its last result and is written with its survivors packed
first. Each slot keeps found, skip, record and touched bits for its 32
positions, and every eviction of stage 3 is compared with all 512 records.
The word fetch reads only needed IDs, with a half mask and list positions in
each word-queue entry, and the list unit tests the item in stage 3 against
the positions skipped since the previous item of its list. A failed test
flushes the front end, cancels the list SRAM read in flight, and rewinds the
token queue, the single IDs and the slot pointer to the oldest list whose end
marker has not left stage 3.

The review's fixes were built as listed below. The model runs are those of
``make check-arrival`` and the RTL mutants those of section 9.5.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - Fix
     - Built form
     - Cover
   * - A1
     - Guard range from the previous item of the list to the item
     - Model switch ``guard_all``, RTL mutant A1
   * - A2
     - Token, single ID, slot, arrival bits and records kept until the end marker leaves stage 3, with a rewind on restart
     - Top bench, where 9 to 72 restarts a run go back over a later token
   * - A3
     - The restart clears ``read_pending`` and the push of its cycle
     - RTL mutant A3, and the top bench, where 9 to 49 restarts a run meet a read in flight
   * - A4
     - Hold queue of four beats, and the move on the last result
     - Workload stall counts, section 9.3
   * - A5
     - None. The cells are measured in section 9.4
     - Synthesis
   * - A6
     - Half mask and positions in every word-queue entry
     - Model switch ``no_half_mask``
   * - A7
     - Touched bits set at the end of the eviction's cycle, and a check issued in that cycle starts touched. The eviction report leaves out the guard
     - Model switch ``late_touch``, RTL mutant A7
   * - A8
     - Figures of sections 3 and 4
     - Document
   * - A9
     - Port bound of section 4
     - Document
   * - A10
     - No forwarding, checks last in priority, and an assertion that no check meets a pending write
     - Assertion in ``gse_visited``, every bench run
   * - A11
     - Not the word-fetch guard. Restarts are counted, and each turns a found ID into a lookup, so a list restarts at most once for each found ID
     - Restart counts of section 9.3
   * - A12
     - ``EMPTY_ID`` is skipped with no record and never checked
     - Top bench, whose case generator pads short lists
   * - A13
     - Layer flag per slot. No record is reset, because the reset arrival bits qualify them
     - Random-start and four-state runs, section 9.2

9.2 Bench Runs
--------------

The runs below were made at commit a6a651b, and all of them passed. Commit
800d7e9 changes only comments, and the workload at seed 1 and
``make check-arrival`` gave the same figures there. The unit benches' check ports
were connected where the ports changed. In the list and fetch bench every
check is granted at once and finds nothing, so that bench does not exercise
found IDs or restarts. In the visited table bench the checks stay idle.

========================================================= ============== ======
Run                                                       Seeds          Result
========================================================= ============== ======
``make -C tb run``, all 12 tests, two-state simulator     1, 2, 3        PASS
``make -C tb random-start``                               1              PASS
``make -C tb four-state``, all 12 tests                   1              PASS
``make -f tb/units/Makefile two-state``                   1              PASS
``make -f tb/units/Makefile four-state-list_fetch``       1              PASS
``make -f tb/units/Makefile.c1 two-state``                1              PASS
``make -f tb/units/Makefile.c1 four-state-visited``       1              PASS
``make -C tb/heap verilator``                             1              PASS
``make check-arrival``                                    1              PASS
========================================================= ============== ======

Lint (``verilator --lint-only -Wall`` on the design's file list) reports the
same warnings as at cb391c2 and one more, the initial value of the assertion
flag of ``gse_visited``, which the other units' assertion flags also carry.

9.3 Rate
--------

The workload figures before (commit cb391c2) and after are given below, from
``make -C tb run-workload SEED=N``. Counted, busy and stalled cycles are those
of the probe's ``stall causes`` line.

=========================== ======== ======== ======== ======== ======== ========
Figure                      Before 1 Before 2 Before 3 After 1  After 2  After 3
=========================== ======== ======== ======== ======== ======== ========
mcand_per_s                 383.2    384.4    381.9    389.9    391.8    390.4
port_mcand_per_s            228.5    227.4    230.0    236.2    233.6    234.2
port_bound_mcand_per_s      353.5    353.5    353.5    353.5    353.5    353.5
mean_new_neighbors          15.19    15.19    15.19    15.19    15.19    15.19
cycles                      41,081   41,509   40,809   40,293   40,633   40,689
Counted cycles              8,099    8,074    8,129    7,963    7,925    7,952
Busy cycles                 7,742    7,748    7,759    7,766    7,765    7,763
Stall cycles                357      326      370      197      160      189
stall_not_requested         0        0        0        0        0        0
stall_front_end             0        0        0        0        0        0
stall_vector_late           190      196      208      48       36       56
stall_list_beat             153      118      145      123      79       105
stall_staging_full          5        2        4        4        8        8
stall_heap                  5        5        10       19       30       16
stall_other                 4        5        3        3        7        4
window_new_neighbors        13.76    13.76    13.76    13.76    13.76    13.76
=========================== ======== ======== ======== ======== ======== ========

The front end now builds its lead faster, so the vector-late stalls fell by
about three quarters. The list beat stalls fell less, because a beat waits
for its checks before it is written. The heap stalls rose, since candidates
now reach the heap closer together. The goal of 400 M/s is still not met.
The front-end counts of the same runs are given below.

=============================== ======== ======== ========
Count, whole run                Seed 1   Seed 2   Seed 3
=============================== ======== ======== ========
List SRAM reads, workload       6,461    6,453    6,493
Restarts, workload              17       15       18
With a read in flight           13       9        11
Back over a later token         10       9        12
Restarts, revisit test          80       77       84
With a read in flight           41       43       49
Back over a later token         66       57       72
=============================== ======== ======== ========

Before the change every list word was read or taken from the beat buffer,
9,216 words on this workload (section 3). Reads were not counted at cb391c2.

The hold depth and the move on the last result were chosen in the runs
below, each a commit or a working copy of this branch. The first built form
moved a beat on one cycle after its last result. Commit a6a651b then changed
only timing paths, and its workload figures equal those of 8b1f799 at every
seed.

=============================================== ===================== =================
Form                                            mcand_per_s (seeds)   stall_list_beat
=============================================== ===================== =================
Hold 2, move after the last result (2cc7a4b)    364.4 (1)             532
Hold 2, move on the last result                 382.6 (1)             210
Hold 3, move on the last result                 386.9, 386.3 (1, 2)   152, 172
Hold 4, move on the last result (8b1f799)       389.9, 391.8 (1, 2)   123, 79
=============================================== ===================== =================

9.4 Synthesis
-------------

Synthesis alone was run with ``make synth THREADS=2`` on commit cb391c2 and
on the RTL of commit a6a651b, in separate build folders. Cells, registers and area are those of the synthesis
report. The unit figures are from ``scripts/cell_count.py`` (logic cells,
without buffers, inverters, ties and macros) and, for area, from the cells'
LEF sizes over all cells of each unit, which is the measure of the
floorplan's cell area.

================================ ============ ============
Figure                           cb391c2      a6a651b
================================ ============ ============
Standard cells                   83,036       117,809
Registers                        17,627       25,465
Area, with macros (um2)          28,671.4     33,528.8
Logic cells                      65,579       91,754
Logic cells of u_nbr_list        3,946        28,436
Registers of u_nbr_list          1,412        8,785
Cell area of u_nbr_list (um2)    790.1        5,333.1
Logic cells of u_visited         2,386        4,230
Registers of u_visited           718          1,183
Cell area of u_visited (um2)     440.9        778.5
Cell area, all units (um2)       12,140.7     16,998.1
================================ ============ ============

The change adds 4,857 um2 of cells, 1.76 times the draft's estimate of
2,764 um2. In the frozen core of 55,486 um2 the cells and macros would fill
61.1% against 52.4% today, and a core at 52% would be about 361.1 um by
180.6 um, a die of about 67,570 um2 against the limit of 57,664 um2. Scan
flops and the layout's buffers would add to this.

The synthesis estimate before repair, on wires by fan-out and with no buffer
trees, gives a worst slack of -950.9 ps against -961.9 ps at cb391c2, on the
same path from the visited table's output FIFO to the fetch unit's request
register. The layout's repair closed that path at cb391c2, so these figures
only compare the two netlists. A scratch timing script, not committed, read
each synthesized netlist with the functional constraints and reported the
worst endpoints of the two units in the same way, as given below in ps.

=================================== ========= ========= ==================================================
Endpoints                           cb391c2   a6a651b   Worst path at a6a651b
=================================== ========= ========= ==================================================
Registers of u_nbr_list             -94.8     -492.2    slot pointer through the record multiplexers to ``fetch_position``
Registers of u_visited              -144.7    -393.6    stage 3 through the guard to ``pending_word``
List SRAM pins                      +204.2    -278.3    slot pointer through the record multiplexers to the address
=================================== ========= ========= ==================================================

The first built form read -564.1, -783.5 and -464.2 ps there. Commit a6a651b
took the guard out of the eviction report and found the packed halves as a
beat is loaded, which removed the touched bits and the write data from the
worst paths. The fetch's choice of the next needed ID and the guard's hold
on stage 3 remain the longest new paths. Whether the repair closes them was
not measured.

9.5 Bad Inputs
--------------

``make check-arrival`` runs the model of the fetch, guard and stage-3 order
on 20,000 random cases and four directed ones (``tests/cases/arrival_check``),
and then with one fix removed at a time on 2,000 random cases::

    fixed model: 0 mismatches in 20000 random cases, 3461 restarts, 596210 word reads, directed failures 0
    without the fix of guard_all: 1543 mismatches, directed failures 4
    without the fix of no_half_mask: 1250 mismatches, directed failures 1
    without the fix of late_touch: 75 mismatches, directed failures 3
    PASS

Three mutants of commit a6a651b were run in scratch copies, which were not
committed, with the revisit and workload tests of the top-level testbench at
seeds 1 to 3. Each mutant was caught.

========================================== ============================================================
Mutant                                     Result
========================================== ============================================================
A1, guard over every earlier position      6 of 6 runs fail, no transfer for 40,000 cycles
A3, read in flight kept over a restart     6 of 6 fail, revisit on vector request 1168, workload hangs
A7, touched bits set one cycle late        5 of 6 fail on a vector request, workload at seed 3 passes
========================================== ============================================================

The first lines of the A3 and A7 failures at seed 1 were::

    ERROR 9243125 cycle 7394 test revisit: case large/revisit vector request 1168: expected 482000000f00, seen 4820000013f0
    ERROR 24588125 cycle 19670 test workload: case wide/workload vector request 4580: expected 72200000112e, seen 722000001cc4

9.6 Crowded-Table Runs
----------------------

Four top-level runs on graphs that crowd the visited table were written from
the specification and this record, without the change's RTL, and added to the
testbench (``make -C tb arrival``). The graph ``collide`` puts every ID into
48 sets of the table, so that IDs found on a list's arrival are evicted again
before the list's turn, and ``bank0`` puts every ID into bank 0. The runs
passed on the frozen RTL at cb391c2 and on the change at 139ccc4 (the merge of
the runs into this branch) at seeds 1 to 3, each within its cycle budget. Their
cycles at 139ccc4 are given below.

=================== ======================================== ========= ========= =========
Run                 Stress                                   Seed 1    Seed 2    Seed 3
=================== ======================================== ========= ========= =========
``arrival_spread``  latency 8 to 600, 3% at 1,000 to 2,500   350,303   341,093   351,083
``arrival_early``   lists back long before their turn        201,347   201,685   201,033
``arrival_inorder`` in order at full port rate               91,737    84,741    85,305
``arrival_reset``   six core resets while lists wait         214,285   187,339   257,895
=================== ======================================== ========= ========= =========

The in-order run prints rate figures of its own for the two graphs. They are
not the goal figure, which stays on the workload run. The change lowers both,
because a beat waits for its checks, and a beat whose IDs share one bank
waits longest (finding A4).

=========================== ========================= =========================
Figure                      cb391c2, seeds 1 to 3     139ccc4, seeds 1 to 3
=========================== ========================= =========================
``collide_mcand_per_s``     281.2, 281.9, 282.1       269.5, 269.3, 269.6
``bank0_mcand_per_s``       114.1, 113.3, 113.4       82.7, 80.2, 80.2
=========================== ========================= =========================

Nine RTL mutants were written with these runs against the frozen RTL, each
killed by its run there. Six of the patches apply to the change's RTL, and
``make check-arrival-mutants`` with those six ran on 139ccc4 and killed all
of them, as listed below. The other three (``beat_order``, ``hold_overrun``,
``unarrived_read``) touch lines that the change rewrote and were not carried
over.

=================== =================== =============================================================
Mutant              Run                 First failure at 139ccc4
=================== =================== =============================================================
``evicted_hit``     ``arrival_early``   vector request 84 of ``collide/evict``
``evicted_next``    ``arrival_inorder`` vector request 133 of ``collide/evict``
``pending_forward`` ``arrival_inorder`` vector request 88 of ``collide/evict``
``last_forward``    ``arrival_spread``  vector request 94 of ``collide/evict``
``bank_conflict``   ``arrival_inorder`` vector request 81 of ``collide/evict``
``reset_arrived``   ``arrival_reset``   assertion, list beat 1 of slot 10 arrived twice
=================== =================== =============================================================

9.7 Layout in the Frozen Outline
--------------------------------

Run Y2 took the change at 139ccc4 through the frozen block's flow to a merged
GDS (``make finish THREADS=4``, 9 min 41 s), in the frozen outline, pins,
macros and grid. The floorplan starts at 61.11% utilization against 52.36% for
R5, and the layout check fails on that alone::

    FAIL  starting utilization 61.11% is within 0.5 of 52%
    LAYOUT CHECK FAIL: 1 failed

The flow's own timing of each stage is given below, in ps, beside that of
R5 as rebuilt by run W6 from the same flow scripts. Both columns come from the
flow's reports, and sign-off's figures for R5 are given in the last rows.

=============================== ============== ================
Figure                          R5 (W6)        Y2
=============================== ============== ================
Setup at SS, placed             -28.0          -66.6
Setup at SS after the tree      -4.1           -9.1
Setup at SS, global route       +3.5           +6.5
Setup at SS, routed             +12.5          +16.3
Hold at FF, routed              +3.5           +5.8
Router violations               0              0
Cell and SRAM area (um2)        32,964         38,778
Utilization, floorplan          52.36%         61.11%
Utilization, routed             59%            70%
Placed cells                    110,508        149,319
Flops                           17,627         25,465
SLVT share                      14.2%          13.8%
Scan chains                     24 of 734-735  24 of 1,060-1,061
Sign-off setup at SS            +22.6          not run
Sign-off hold at FF             +8.0           not run
=============================== ============== ================

Scan shift (``make check-scan``) passed on the routed netlist of Y2, and the
cell count script counted 91,754 logic cells. Global routing started with
16,252 tracks of overflow and ended with none after its passes.

The change therefore routes and meets timing in the frozen outline, but only
at 61.11% starting utilization, which the specification's outline of 52% does
not allow, and a core at 52% would need a die of about 67,570 um2 against the
limit of 57,664 um2. With the rate at 389.9 to 391.8 M/s it would not reach
the goal either, so it is not merged, and the frozen block keeps R5.

9.8 Not Run and Weaknesses
--------------------------

The equivalence proof, IR drop and sign-off were not run on the layout of the
change, and its effect on the kit-update ECO was not studied. The sign-off bench check, coverage and mutants were not run, and
no Murphi model of the change was written. The timing of the layout is the
flow's own, not sign-off's.

* The cells do not fit the frozen outline at 52% (finding A5, run Y2), so
  the change cannot land as it stands.
* The rate stays below the goal at every seed.
* Restarts, the rewind and the cancelled read are exercised only by the
  top-level runs (15 to 84 restarts a run) and the three mutants. No directed
  RTL case was written for finding A2 with all 16 slots busy, for A6 with a
  beat of seven survivors, or for A12 with lists of empty halves.
* The unit benches of the list and visited units do not exercise the check.
* The hold depth was chosen from seeds 1 and 2 only.
* The model is abstract. It checks the order of the fetch, guard and stage 3
  at random times, not the RTL's cycle timing.
