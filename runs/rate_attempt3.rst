.. ============================================================================
.. rate_attempt3.rst : front-end arrival check, reviewed and not built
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

The arrival check is not built. As drafted it breaks the equality of the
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
