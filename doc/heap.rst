.. ============================================================================
.. heap.rst : candidate heap section of the engine specification
.. ============================================================================

4.1 Candidate Heap
------------------

The unit ``gse_heap`` holds the unexpanded candidates of the search as a
bounded min-max heap of at most 255 keys. Levels 0 to 3 (nodes 1 to 15) are
flip-flops, and levels 4 to 7 are one ``gse_sram_64x256`` each (``u_level4`` to
``u_level7``), four entries a word, so the four grandchildren of a node share
one word. The unit takes one command a cycle at most and runs one heap
operation in each slot of 2 cycles.

4.1.1 Ports
~~~~~~~~~~~

The ports are listed below. All are synchronous to ``clk``, and ``rst`` is
synchronous and active high.

================ ===== ===== ====================================================
Port             Dir   Width Description
================ ===== ===== ====================================================
clk              in    1     Engine clock
rst              in    1     Reset, clears the heap and every operation in flight
scan_en          in    1     Test enable of the unit's clock gate
clear            in    1     One-cycle pulse that empties the heap, given only while ``idle`` is 1
capacity         in    8     Capacity (``EF``), 1 to 255, stable while the heap is in use, 0 is taken as 1
cmd_valid        in    1     Command valid
cmd_ready        out   1     Command ready, independent of the command
cmd_extract      in    1     1 for an extraction, 0 for an offer
cmd_key          in    56    Key of an offer, ``{distance[23:0], id[31:0]}``
ext_valid        out   1     One pulse for each extraction, in order
ext_empty        out   1     The extraction found the heap empty
ext_key          out   56    Extracted key, 0 when empty
offer_valid      out   1     One pulse for each offer, in order, in the cycle after it is taken
offer_admitted   out   1     The offer was inserted or replaced the largest key
idle             out   1     No command in flight
================ ===== ===== ====================================================

4.1.2 Commands
~~~~~~~~~~~~~~

A command is taken on a rising edge with ``cmd_valid`` and ``cmd_ready`` both
1. Commands act in the order taken, each on the heap that all earlier commands
leave. Keys are compared as 56-bit unsigned numbers, and equal keys may be held
more than once. The outcome of each command is given below, where ``count`` is
the number of keys held.

============ ============================= ===========================================
Command      Condition                     Outcome
============ ============================= ===========================================
Offer        ``count < capacity``          The key is inserted, admitted
Offer        full, key below the largest   The largest key is removed and the key inserted, admitted
Offer        full, otherwise               The key is dropped, not admitted
Extraction   ``count = 0``                 ``ext_empty`` is 1
Extraction   ``count > 0``                 The smallest key is removed and returned
``clear``    ``idle`` = 1                  The heap is emptied
============ ============================= ===========================================

``offer_valid`` and ``offer_admitted`` follow an offer in the next cycle.
``ext_valid`` follows an extraction within 3 cycles (section 4.1.8).

4.1.3 Operations
~~~~~~~~~~~~~~~~

Node ``n`` of level ``l`` is entry ``n - 2^l`` of that level, with the word
layout of section 4. The heap fills nodes 1 to ``size`` in order, where
``size`` counts an emptied root. Even levels hold the smallest key of their
subtree and odd levels the largest. An extraction returns the root and leaves
it empty, with no slot of its own, so that the next offer fills it. An offer
then becomes one of the operations below.

================= ================================================================
Operation         Action
================= ================================================================
Insertion         The key moves down the path to node ``size + 1``. A min level takes it if it is smaller, a max level if it is larger, and the key that was there moves on. The last node takes the key that arrives.
Min-side          The key of an offer that follows an extraction enters the empty root and sifts down the min levels. Each step compares the four grandchildren of the node, and a child that has no children stands in for its first grandchild. A key that reaches a grandchild is traded with that grandchild's parent if it is larger.
Replace-max       The key replaces the larger level 1 node, after trading places with the root if it is smaller than the root, and sifts down the max levels in the same way.
================= ================================================================

An extraction that finds the root already empty returns the smallest key of
levels 1 and 2. Once the pipeline is empty, the last entry is read, from the
flops or with one SRAM read, and moves into the root. It then sifts down the
min levels as a min-side operation behind an empty root (section 4.1.9).

4.1.4 Slots and Stages
~~~~~~~~~~~~~~~~~~~~~~

A slot has a compare cycle and a resolve cycle. An operation enters in a
compare cycle and has age ``a`` in the ``a``-th slot after that. In the compare
cycle each stage picks the best of its candidates from registered words and
flops, and the read of the next step's words is issued on the SRAM address
pins. In the resolve cycle the stage compares the best with its carried key and
with the parent, forms its records, and writes them to the flops and the level
SRAMs. The table below gives, for each age, the level of the node and the
levels of its candidates, or the levels of the path that an insertion decides.

====== ========================= ========================= =======================
Age    Min-side                  Replace-max               Insertion
====== ========================= ========================= =======================
0      Root, from 1 and 2        Level 1, from 2 and 3     Levels 0 and 1
1      Level 2, from 3 and 4     Level 3, from 4 and 5     Levels 2 and 3
2      Level 4, from 5 and 6     Level 5, from 6 and 7     Levels 4 and 5
3      Level 6, from 7           none                      Levels 6 and 7
====== ========================= ========================= =======================

SRAM read data is registered before any compare. A read is issued at the end of
a compare cycle and a write at the end of a resolve cycle, so no level SRAM is
read and written in one cycle. Each operation reads and writes each level SRAM
at most once. An offer taken in a compare cycle enters in that cycle when it
may, and otherwise waits in the entry register for the next slot.

4.1.5 Level SRAM Schedule
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the cycle, counted from the compare cycle in which the
operation enters (cycle 0), at whose end each level SRAM is read or written. A
level is read only when the operation reaches it and written only when one of
its entries changes.

======= ========================== ==========================
Level   Insertion, min-side        Replace-max
======= ========================== ==========================
4       read 0, write 5            read 0, write 3
5       read 2, write 5            read 0, write 5
6       read 2, write 7            read 2, write 5
7       read 4, write 7            read 2, write 5
======= ========================== ==========================

The four tables below give operation A entering in cycle 0 and operation B in
the next slot that it may take, with the accesses at the end of each cycle. R
is a read and W a write. Odd cycles hold only writes.

Min-side A, then replace-max B. In the next slot (cycle 2) B would read level 5
with A in cycle 2 and level 7 with A in cycle 4, and write level 4 with A in
cycle 5, so B is held to cycle 4.

======= ====== ====== ====== ====== ====== ====== ======
Level   0      2      4      5      6      7      9
======= ====== ====== ====== ====== ====== ====== ======
4       R A           R B    W A           W B
5              R A    R B    W A                  W B
6              R A                  R B    W A    W B
7                     R A           R B    W A    W B
======= ====== ====== ====== ====== ====== ====== ======

Replace-max A, then min-side B in cycle 2. The max side decides each level one
slot before the min side reads it.

======= ====== ====== ====== ====== ====== ====== ====== ======
Level   0      2      3      4      5      6      7      9
======= ====== ====== ====== ====== ====== ====== ====== ======
4       R A    R B    W A                         W B
5       R A                  R B    W A           W B
6              R A           R B    W A                  W B
7              R A                  W A    R B           W B
======= ====== ====== ====== ====== ====== ====== ====== ======

Min-side A, then min-side B. The SRAMs would allow cycle 2, but B's first step
needs a level 2 node that A decides in the same slot, so B is held to cycle 4.

======= ====== ====== ====== ====== ====== ====== ====== ====== ======
Level   0      2      4      5      6      7      8      9      11
======= ====== ====== ====== ====== ====== ====== ====== ====== ======
4       R A           R B    W A                         W B
5              R A           W A    R B                  W B
6              R A                  R B    W A                  W B
7                     R A                  W A    R B           W B
======= ====== ====== ====== ====== ====== ====== ====== ====== ======

Replace-max A, then replace-max B in cycle 2. B's first step finds A at one of
its grandchildren and takes A's key through the forwarding of section 4.1.6.

======= ====== ====== ====== ====== ====== ======
Level   0      2      3      4      5      7
======= ====== ====== ====== ====== ====== ======
4       R A    R B    W A           W B
5       R A    R B                  W A    W B
6              R A           R B    W A    W B
7              R A           R B    W A    W B
======= ====== ====== ====== ====== ====== ======

An insertion uses the min-side column and follows the same rules. A replace-max
is held after an insertion, and a min-side operation after an insertion or a
min-side operation. An insertion is never held.

4.1.6 Forwarding
~~~~~~~~~~~~~~~~

An operation reads what the operations ahead of it leave through the paths
below.

========================== ======================================================
Path                       Content
========================== ======================================================
Flops                      Every compare cycle reads levels 0 to 3 as the last resolve cycle left them.
Same-slot write            A word written at the end of a resolve cycle replaces the read data of the same word, which was read at the end of that slot's compare cycle.
Moving words               A grandchild word that becomes a node's own word, and the path words of an insertion, take the records of each resolve cycle as they move to the next stage.
Replace-max chain          A replace-max that finds the replace-max of the next age at one of its grandchildren leaves that grandchild out of its compare cycle. In the resolve cycle it takes the largest of its own carried key and best candidate and those of the replace-max operations ahead of it on the same path, up to two, then takes over the node and the words of the one ahead.
Admission                  The offered key is compared with level 1 and, for the operation of age 0, with the key of an insertion or min-side operation, or with the keys that a replace-max can leave at level 1.
Extraction                 The root is taken as the resolve cycle of age 0 leaves it.
========================== ======================================================

The chain compares each pair of its up to six keys once, so its depth is one
compare and an AND, as in the compare cycle.

4.1.7 Admission and Command Ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An offer is admitted in the cycle it is taken, against the largest key that all
earlier commands leave. The largest key is at level 1, or at the root while the
heap holds one node. While a replace-max resolves, an offer is compared with the
keys that the replace-max can leave at level 1, so a run of admitted offers
takes 2 cycles each and a rejected offer takes 1 cycle.

``cmd_ready`` does not depend on the command. It is 0 in the cycles listed
below.

================================================== ==========================================
Cycle                                              Reason
================================================== ==========================================
An operation waits in the entry register           Only one operation can wait
A replace-max enters from the entry register       Its new largest key is known a cycle later
A refill enters, and its resolve cycle             A third extraction must find levels 1 and 2
The cycle after an extraction in a compare cycle   The extraction is answered in this cycle
A second extraction is served                      Section 4.1.9
``rst`` is 1                                       No command is taken in reset
================================================== ==========================================

4.1.8 Extraction Latency
~~~~~~~~~~~~~~~~~~~~~~~~

The latency is counted from the cycle in which the extraction is taken to the
cycle in which ``ext_valid`` is 1. The cases are listed below.

================================================== =========
Case                                               Latency
================================================== =========
Heap empty                                         1
Taken in a resolve cycle                           1
Taken in a compare cycle                           2
Root already empty, answered from levels 1 and 2   3 at most
================================================== =========

4.1.9 Stalls
~~~~~~~~~~~~

The cases in which an operation or the command port waits are listed below
with their cost.

=============================================== ============================= ================================================
Case                                            Cost                          When
=============================================== ============================= ================================================
Replace-max after a min-side operation          One slot (2 cycles)           Once per expansion on a full heap, when the merged extraction's key leaves the root
Replace-max after an insertion                  One slot (2 cycles)           Once per search, when the heap becomes full
Min-side operation after a min-side one         One slot (2 cycles)           Expansions with no more than one offer
Min-side operation after an insertion           One slot (2 cycles)           Once per expansion while the heap is filling
Extraction taken in a compare cycle             1 cycle of the port           After an odd run of one-cycle commands
Second extraction with no offer between         About 10 cycles of the port   The pipeline drains, the last entry is read, then it enters
=============================================== ============================= ================================================

With ``N`` offers an expansion on a full heap, the first case adds at most one
slot to each expansion, so the heap then takes an offer every ``2 (N + 1) / N``
cycles at worst.

4.1.10 Size and Timing
~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the unit alone at the slow corner (SS, 0.63 V) with RVT, LVT and
SLVT cells, a 1.25 ns clock with 38 ps of uncertainty and 300 ps at the ports
gave the figures below. They rest on the layout estimate of synthesis and on
the typical-only SRAM views, so they are estimates.

================================== ==========================
Figure                             Value
================================== ==========================
Cells                              26,857, of which 2,911 registers
Area                               9,607 um2, of which 6,070 um2 in the four SRAMs
SLVT share                         16% of cells
Slack at 1.25 ns                   4 ps, as synthesis sizes cells only until the clock is met
Least period met                   1.05 ns with 15 ps to spare (28,189 cells), 0.95 ns missed by 57 ps
Worst path at 1.05 ns              Entry register, through the compare cycle, to a compare result
================================== ==========================

The unit is larger than the 7,000 cells of the first size estimate. In the
synthesis of the whole block (``make synth``, RTL 24ee5f6) it has 23,508
cells without buffers, inverters and ties. ``scripts/heap_cells.py`` divides
them by function in the table below. A register belongs to the group of its
name, and a cell without a register name to the group of the nearest register
or SRAM pin that it feeds, so logic shared by several groups is counted once,
with the nearest.

=============== ======================================================== ====== ==========
Group           Register names                                           Cells  Flip-flops
=============== ======================================================== ====== ==========
Level registers ``flop_q``, nodes 0 to 15                                5,662  896
Words in flight ``stage_word_q``, ``stage_address_q``, ``read_*``, SRAMs 8,773  1,616
Keys in flight  ``stage_carry_q``, ``entry_key_q``                       3,333  224
Compare results ``compare_q``                                            3,557  102
Control         Phase, counts, sizes, entry, stage operations, fill      1,710  89
Outputs         ``ext_*``, ``offer_*``                                   473    36
Total                                                                    23,508 2,963
=============== ======================================================== ====== ==========

The seven stage words of 224 bits are held because each level is written back
whole, as the SRAM has no write mask. The compares of 56-bit keys (the
four-way winners, the insertion and chain compares and the admission bound)
have no registers of their own, so they are counted in the groups of the
registers that they feed.

Forwarding lies in several of these groups, so it was measured apart, by
synthesizing the block with the same script from a copy of the RTL with one
kind of forwarding removed (``make heap-cells``). Each copy is wrong as a
heap and serves only to count. The results are given below.

==================================================== ================ ==========
Forwarding removed                                   Heap cells       Difference
==================================================== ================ ==========
None                                                 23,508
SRAM write data to a read of the same word           22,138           1,370
Chain of replace-max results to the operation behind 21,306           2,202
==================================================== ================ ==========

The two kinds together take about 3,600 cells, or 15% of the unit. Synthesis
is driven by timing, so removing one part also changes the sizing of the rest,
and the differences are approximate.

Node 0 of ``flop_q`` holds no heap entry. Its 56 flip-flops are never written
after power-up, but they are read where a node index is formed with both low
bits at 0, and synthesis keeps every register. No run has yet shown whether
they can reach an output, so they are listed here and left unchanged.

4.1.11 Verification
~~~~~~~~~~~~~~~~~~~

The unit bench ``tb/heap`` checks every answer against a sorted reference queue
and measures the rates. It runs in Verilator and in the event simulator, and
seeds 1 to 10 pass in Verilator. Its runs and the figures of those seeds are
listed below. ``clear`` is given between runs.

=================================================== ==================================================
Run                                                 Result
=================================================== ==================================================
Random streams at capacities 1, 2, 15, 16, 100, 255 Every answer equal to the reference, two mixes each
Random stream at capacity 0                         Equal to a reference of capacity 1
Reset after 300 offers, an offer in the next cycle  Taken in that cycle, then 2,000 commands equal
One key offered 600 times, three keys in turn       Equal
The four orders back to back, 200 times each        Equal
Insertions into an empty heap                       255 offers in 507 cycles
Replace-max on a full heap                          400 offers in 798 cycles
Rejected offers                                     200 offers in 199 cycles
Admitted and rejected offers in turn                400 offers in 400 cycles
Min-max, max-min, min-min, max-max, worst of 50     7, 3, 4 and 3 cycles from the first offer to the next offer
Expansions of 1 offer on a full heap, 40            108 to 130 cycles
Expansions of 4 offers on a full heap, 40           355 to 371 cycles
Expansions of 16 offers on a full heap, 40          1,166 to 1,252 cycles
Two extractions in a row                            The next offer waits 10 cycles at most
Extraction latency                                  3 cycles at most, over about 11,800 extractions a seed
=================================================== ==================================================

The bench fails a run where admitted offers take more than 2 cycles each,
rejected offers more than 1, an order more than the stalls of section 4.1.9
allow, or an extraction more than 3 cycles.
