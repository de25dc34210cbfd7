.. ============================================================================
.. spec_frontend_draft.rst : draft of the arrival check in the front end
.. ============================================================================

=========================================
Front End with Arrival Check (Draft)
=========================================

1. Design
=========

Every layer-0 list beat is checked against the visited table when it arrives.
An ID that the table holds at that moment is called found, and every other ID
a survivor. A found ID is skipped at its list's turn without being read from
the list SRAM or looked up again, unless an eviction has since touched its set.
The list SRAM is still written with all 16 words of a list, but its read side
and the in-order lookups carry only the survivors and the few found IDs whose
sets were touched. The heap, the datapath, the response side of the beat
buffer and the visited table's word format are unchanged. Upper-layer lists
are not checked and are streamed in full as before.

The change is aimed at the list SRAM. Today a list that waits in the SRAM costs
16 write and 16 read cycles of its single port, so the front end allows at most
``N / 32`` candidates a cycle. With the check the read side costs about
``(N + 4) / 2 + 2`` cycles, and the datapath (``2N`` cycles a list) binds from
``N`` = 14.

2. Arrival Check
================

A beat that enters the beat buffer holds eight IDs. Before its four words are
written, each ID of a layer-0 beat is read in its bank of the visited table
(section 2.4 of the specification) with the current epoch. Up to four checks
are made in a cycle, at most one per bank, in any order within the beat,
because a check changes nothing. A bank serves, in this order of priority:
the clear, the read of the in-order lookup in stage 1, the drain of its pending
write, and an arrival check. A check takes the newest word of its set, from
the stage-3 write of the previous cycle or the pending register where these
hold the set, exactly as stages 2 and 3 do for a lookup.

The beat is written in one pass of four cycles once its checks are done. Its
eight 32-bit halves are filled from both ends: the ``k``-th survivor of beat
``b`` in list order goes to half ``k`` (word ``4b + k / 2``), and the ``j``-th
found ID to half ``7 - j``. The two groups meet without a gap, so a beat needs
no ``EMPTY_ID``, and its survivors are read in ``ceil(m / 2)`` words for ``m``
survivors. An ``EMPTY_ID`` in a received list is not checked and is kept as a
survivor, and the ID stream drops it as today.

The checks of a beat must be made while the beat before it is written, so that
no beat is held longer than its four writes. A beat buffer of one entry would
hold each beat for its checks and then its writes, and vector beats would wait
behind it at the fetch unit's response head. The beat buffer therefore holds
two beats, one being checked and one being written.

The table below lists the state that is added per list slot.

================== ====== ================================================
Field              Bits   Meaning
================== ====== ================================================
found mask         32     Bit ``p`` set when ID ``p`` of the list was found
record set         32x10  Bank and set (``index``) of each found ID
record touched     32     Set when an eviction has reached the record's set
checked            4      Beat ``b`` has been checked and written
================== ====== ================================================

3. Eviction Guard
=================

An insert in stage 3 evicts when both ways of its set are valid. Every
eviction is compared with the record set of every armed record of the 16
slots, and each record that matches is marked touched. A record is armed from
the cycle in which its check read the bank until its ID has passed stage 3 of
its list's turn. An eviction in the same cycle as the check's read therefore
marks the record, even though the check did not see that write.

At the list's turn the word fetch walks the positions in list order. A
survivor is taken from its word. A found ID whose record is untouched is
skipped. A found ID whose record is touched is read from its word and looked up
in order like a survivor.

A record can be touched after the word fetch has skipped its ID but before the
items ahead of it in the same list have passed stage 3, by an eviction that one
of those items makes. Skipped IDs take no place in the ID stream, so the next
item of the list (a survivor, a touched found ID or the end marker) carries its
position. When that item is in stage 3, the touched bits of the head slot as
registered before its own insert are tested at the positions that were skipped
before it. If one is set, the item makes no insert and no push, stages 1 and 2,
the word queue and the ID stream are flushed, and the word fetch restarts at
the earliest such position, which it now reads. Every item ahead of the
skipped ID has left stage 3 by then, so the order is kept. The records of a
list are released when its end marker leaves stage 3.

4. Ordering and Eviction
========================

The table is changed only by inserts in stage 3, and these stay in list order
(section 2.3 of the specification). The argument is by induction over the
lookups of the reference model in its order. Assume the engine's table equals
the model's before a given lookup of ID ``x``.

* If ``x`` is a survivor, or a found ID with a touched record, the engine looks
  it up in stage 3 as today, with the same outcome and the same insert.
* If ``x`` is found and its record is untouched when the next item of the list
  reaches stage 3, the table held ``x`` when it was checked. A hit can only come from the same ID, and an entry leaves the table
  only by an eviction of its set, which would have touched the record. So the
  table still holds ``x``, the model finds it and skips it, and the engine
  skips it without changing the table.

In both cases the tables stay equal, the same IDs pass in the same order, and
the offers equal those of the reference model. A record that is touched
without ``x`` being evicted (the other way of the set was evicted) only costs
a read and a lookup. The check and the epoch pulse never overlap, because a
check, like an item, waits while ``new_search`` is asserted, and no layer-0
list of one search is in flight at the start of the next.

5. Reset
========

A core reset in the middle of a list clears the slots with their found masks,
records and checked bits, the word queue, the ID stream and the visited
pipeline, as it clears the slot counters today. The table is then cleared and
the epoch restarts at 1, so no check outcome survives the reset. The behaviour
at the ports after a reset is unchanged.

6. Cycle Budget
===============

The budget of one list of 32 IDs is given below in cycles, for ``N`` new
neighbors. ``M`` is the number of IDs read and looked up at the turn, taken as
``N + 4`` from the workload measurement in section 7. The SRAM column counts
16 writes and the reads, with two words of packing loss per list. A list is
in order when its beats are taken from the beat buffer at its turn and need no
read.

=== ==== ============= ============= ======= ========= ===================
N   M    SRAM (out/in) Today (SRAM)  Lookups Datapath  Binding, out / in
=== ==== ============= ============= ======= ========= ===================
8   12   24 / 16       32            12      16        SRAM / datapath
12  16   26 / 16       32            16      24        SRAM / datapath
16  20   28 / 16       32            20      32        datapath
32  32   32 / 16       32            32      64        datapath
=== ==== ============= ============= ======= ========= ===================

The resulting rates in candidates a cycle are given below.

=== ======================= ==================== ======================= ====================
N   Today, out of order     Today, in order      Check, out of order     Check, in order
=== ======================= ==================== ======================= ====================
8   0.25                    0.25                 0.33                    0.50
12  0.375                   0.375                0.46                    0.50
16  0.50                    0.50                 0.50                    0.50
32  0.50                    0.50                 0.50                    0.50
=== ======================= ==================== ======================= ====================

For out-of-order lists the list SRAM still binds below ``N`` = 14
(``16 + (N + 4) / 2 + 2 = 2N``). For in-order lists the datapath binds from
``N`` = 8, and below that the 16 writes bind. The arrival checks need 32 bank
reads a list, about 14 cycles of the four banks together with the lookups and
inserts, and bind only below ``N`` = 7. The response port bound
``N / (2N + 4)`` of section 7 of the specification is unchanged.

7. Expected Rate
================

The figures below were measured in the testbench's ``+test=workload`` run
(seed 1) at the current RTL, with a probe that is not part of the project.
They cover all layer-0 expansions of the run, not only the rate window. The
beat counts include 104 beats of upper-layer lists, which hold 344 IDs and are
read in full. Restarts of the word fetch (section 3) were not counted.

======================================== ===========================
Figure                                   Value
======================================== ===========================
Layer-0 lists                            576, every one of 32 IDs
Words taken from the beat buffer         96 of 9,216 (1.0%)
Lists with no SRAM read                  0
Lookups, hits                            18,438, 9,689
Mean new neighbors ``N``                 15.19
IDs found on arrival                     7,492 of 18,776 checked
Found and still held at the turn         7,326
Found and evicted before the turn        166 (2.2%)
Found, with an eviction in the set since 363 (4.8%)
Survivor words, all beats ``ceil(m/2)``  6,375 in 2,408 beats
Evictions, searches                      1,128, 6
``mcand_per_s``                          368.6
======================================== ===========================

Nearly every list waits in the SRAM, so the in-order case hardly occurs on
this workload and the out-of-order column applies. The distribution of ``N``
is wide (27 lists with ``N`` = 0, 7 with ``N`` = 32), so the bounds are summed
over the lists. Today the 576 lists take 18,432 SRAM cycles against 17,486
datapath cycles, which allows 379 M candidates/s. With the check they take
about 16,328 SRAM cycles by the estimate of section 6, and 15,954 by the
measured survivor words (9,216 writes, at most 6,375 survivor reads and 363
reads of touched found IDs). Both lie below the datapath's 17,486, which allows
400 M candidates/s. The lookups fall to about 11,300. The margin is 7% to 9% of
SRAM cycles, and the gap of 11 M candidates/s between today's bound and the
measured 368.6 comes from stalls that the check does not remove.
In the rate window those stalls are vectors that return late and vector beats
that wait behind a list beat held in the beat buffer. The check makes the
vector requests earlier, because the lists are streamed faster, but it does
not shorten the hold of a list beat. The rate on the workload is therefore
expected between 390 and 400 M candidates/s, and the goal is not assured by
this change alone.

8. Cost
=======

The estimated cost is given below. It has not been synthesized.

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

This is about 15% of the block's placed cells, or three times the visited
table's budget in the requirements. The records dominate, and a record of
eight bits of ``index`` in place of ten saves 1,024 flops at the price of more
touched records, each of which costs a read and a lookup but no error.
