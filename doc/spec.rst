.. ============================================================================
.. spec.rst : Anahuac-GSE engine specification
.. ============================================================================

=====================================
Anahuac-GSE Engine Specification
=====================================

1. Design
=========

Anahuac-GSE is a graph search engine that answers approximate k-nearest-neighbor
queries over 64-dimension INT8 vectors held in HBM3. It searches a layered
proximity graph (HNSW): a greedy walk with one candidate over the sparse upper
layers, then a beam search over the dense bottom layer. The block ``gse`` is
flat on ASAP7 and runs at 800 MHz on the memory controller's clock, so the
fetch port needs no clock crossing. The requirements' target is about 50,000
standard cells before scan and buffering; the synthesized netlist holds
59,052 such cells, 1.18 times the target, so the target is missed (section 9).
The block has 14 SRAM macros.

Queries are taken in order and answered in order, one search at a time. The
ports, memory formats and registers are given in the interface specification.
Section 9 states the sizes and margins from which the floorplan follows, and the
floorplan itself is described in the floorplan document.

2. Search
=========

2.1 Keys and distances
----------------------

A distance is 24 bits. For squared L2 it is the sum over the 64 dimensions of
``(q - v)^2``, at most 4,161,600. For inner product it is ``0x800000`` less the
sum of ``q * v``, which lies between 7,340,032 and 9,428,992, so a larger product
is a smaller distance. Query and vector bytes are signed.

Every comparison in the engine, in the heap, the admission, the result list and
the upper-layer walk, uses the 56-bit key ``{distance, id}`` as one unsigned
number. Equal distances are therefore ordered by ID, and the search never
depends on memory timing through a tie.

2.2 Upper layers
----------------

A search starts at ``ENTRY_ID``. When ``MAX_LAYER`` is above 0, the entry
node's vector is fetched and its key becomes the current node. For each layer
``l`` from ``MAX_LAYER`` down to 1, the list of the current node at layer ``l``
is fetched and the distance of every ID in it is computed, in list order. If the
smallest of these keys is smaller than the current node's key, that node
becomes the current node and its list at the same layer is fetched. Otherwise
the walk descends to layer ``l - 1``. The upper layers use no visited table.

2.3 Layer 0
-----------

Layer 0 starts with the current node, or ``ENTRY_ID`` when ``MAX_LAYER`` is 0,
as a list of one ID: it passes the visited table, its vector is fetched (again,
after an upper-layer walk), and its key is offered. Then the beam search runs
over the heap and the result list.

* The heap holds the unexpanded candidates, at most ``EF`` of them. An offer is
  inserted while the heap holds fewer than ``EF`` keys. Once it is full, an
  offer replaces the largest key if it is smaller, and is dropped otherwise.
* An extraction takes the smallest key from the heap and expands that node. An
  extraction from an empty heap is void, and its expansion makes no offers.
* An expansion fetches the node's layer-0 list. Each ID in it is looked up in
  the visited table in list order. An ID not found is inserted into the table,
  its vector is fetched, its distance computed and its key offered. An ID that
  is found is skipped.
* Every offer also goes to the result list, which keeps the ``K`` smallest keys
  with distinct IDs. An offer whose ID the list already holds is dropped,
  because a node evicted from the visited table can be evaluated again.

The order of offers and extractions is fixed, so the search never depends on
memory timing. Offers are made in expansion order and, within an expansion, in
list order. The extraction for expansion ``j`` stands directly after the last
offer of expansion ``j - D``. The layer-0 start counts as expansion ``-1``, so
extractions 0 to ``D - 1`` follow the entry node's offer, and extraction 0
returns the entry node. A void expansion has no offers, so the extraction
that it triggers stands directly after the one before. ``D`` is 24 (section 7).
Memory latency can stall this sequence and never reorders it. A node that is
held twice in the heap, after the visited table evicted it, is expanded twice.

The search ends at the first run of ``D`` consecutive void extractions. At that
point every expansion in flight is void, so no offer is pending. Once
``MAX_EXPANSIONS`` non-void extractions have been made, every later extraction
is void without touching the heap, so the search then ends within ``D`` more
extractions. The results then leave in ascending key order.

The heap's capacity bounds only the unexpanded candidates, and the expansion
limit bounds the work. A capacity that also counted expanded nodes stopped small
searches a few hops from their entry (design review, case 2.1). With ``EF`` of
16 or more the heap seldom runs empty, so a search normally runs to
``MAX_EXPANSIONS``, and that register is the main setting of the work per
query. ``K`` may exceed ``EF``, because the result list takes every offer.

2.4 Visited table
-----------------

The visited table holds 2,048 IDs in four banks of 256 sets with two ways each.
The set and bank of an ID come from a 10-bit fold and the tag is the ID's upper
22 bits:

* ``index = id[9:0] ^ id[19:10] ^ id[29:20] ^ {8'b0, id[31:30]}``
* bank ``index[1:0]``, set ``index[9:2]``, tag ``id[31:10]``.

Because ``id[9:0]`` follows from the index and the tag, a hit can only come from
the same ID, so the table never reports a false hit. A bank word holds, for
each way, the tag and the 9-bit epoch of the search that wrote it, and one age
bit that names the older way. An entry is valid when its epoch equals the
current one. An insert goes to an invalid way, way 0 first, else to the older
way, and the age bit then names the other way. A hit changes nothing, so a
set evicts in the order of insertion. The epoch advances at every
search start. When it would wrap to 0, the table is cleared (256 cycles) and the
epoch restarts at 1. A core reset also clears it. For the reference model the
table is therefore empty at the start of every search.

3. Units
========

The engine is split into the units below. Their interfaces are given in the
unit interface document.

==================== =========================================================
Module               Function
==================== =========================================================
gse_query_buf        Query port, query buffer SRAM, framing and query numbers
gse_ctrl             Search sequencing, upper-layer walk, expansion ring, counters
gse_nbr_list         List slots, list requests, list SRAM and beat buffer, ID stream
gse_visited          Visited table lookups and inserts, epoch and clear
gse_fetch            Request issue and tags, vector slots, response steering
gse_id_fifo          In-order candidate tokens between the visited table and the arrays
gse_staging          Vector staging SRAMs, write buffers, arrival bits, array feed
gse_distance         Two distance arrays and the final sum
gse_dist_array       LANES lanes of difference and square or product, and an adder tree
gse_heap             Bounded min-max heap of candidates
gse_results          Result list and result port
gse_csr              AXI4-Lite slave and registers
==================== =========================================================

The candidate stream runs in one order through every unit. The controller sends
one expansion token per expansion (a list, a single ID or void). The list unit
turns each into its IDs followed by an end marker. The visited table passes new
IDs and every end marker. The fetch unit requests each new ID's vector and
queues its token. The staging unit feeds the arrays in token order, and the
controller receives distances and end markers in the same order. An end marker
of layer-0 expansion ``e`` lets the controller extract for expansion ``e + D``.

4. Memories
===========

The 14 macros are listed below. Their Liberty views are typical only, so every
figure that rests on them is an estimate.

================= ===== ================= ====================================
Use               Count Macro             Organization
================= ===== ================= ====================================
Query buffer      1     fakeram7_64x256   32 queries of two words
Vector staging    4     fakeram_256x128   256 slots, pair 0 holds beat 0 and pair 1 beat 1, each pair a low and a high half
Neighbor lists    1     fakeram_256x64    16 slots of 16 words, two IDs a word
Visited table     4     fakeram_256x64    One bank each
Heap              4     fakeram7_64x256   Levels 4 to 7, four entries a word
================= ===== ================= ====================================

The word layouts are given below.

================= ==========================================================
Memory            Word layout
================= ==========================================================
Query buffer      Address ``2 * slot + beat``, the beat as received
Vector staging    Address slot. The low SRAM of pair ``p`` holds bits 127:0 of beat ``p``, the high SRAM bits 255:128
Neighbor lists    Address ``16 * slot + word``. Word ``w`` holds ID ``2w`` in bits 31:0 and ID ``2w + 1`` in bits 63:32
Visited bank      Bits 21:0 tag of way 0, 30:22 epoch of way 0, 52:31 tag of way 1, 61:53 epoch of way 1, 62 age
Heap level        Entry ``4w + e`` of the level in bits ``56e + 55`` down to ``56e``
================= ==========================================================

The heap is specified in its own section, included below.

.. include:: heap.rst

5. Clocks, Resets and Modes
===========================

``clk_core`` runs at 800 MHz (1.25 ns). ``clk_cfg`` runs at 400 MHz and is
divided from ``clk_core`` outside the block, so the two are timed together and
no signal between them is synchronized. The configuration registers are read by
the engine at a search start, and the counters are read by the AXI4-Lite slave,
as single-cycle paths between the two clocks.

Each reset passes a two-stage synchronizer in its own domain and is then used
synchronously, because the kit's scan flip-flops have no asynchronous reset.
The minimum lengths and the effect of each reset are given in the interface
specification. The minimum of 8 cycles covers the two synchronizer stages, the
clock gate's latch, and the pipeline stages of the port registers with margin.
Each unit's clock gate, and each gate that synthesis adds in front of
registers with a reset (section 13.3), is enabled while its domain's
synchronized reset is asserted, so that a gate that is closed at power-up
cannot keep its registers out of reset. Every clock gate has its test enable
on ``scan_en``.

The sign-off modes are ``func`` and ``shift``. In ``func`` the scan enable is
held at 0 by case analysis. In ``shift`` both clocks run at 100 MHz in phase
and ``scan_en`` is not held at a constant. It is timed as an input of
``clk_core`` with the tester's budget of the interface specification (section
2.1), so that its buffer tree, the shift paths and the capture paths of every
scan flop are all timed at 10 ns. The 24 scan chains are stitched by location
after the first global placement, with lengths within 5% of each other.

6. Timing Budgets
=================

The budgets of the main paths at the slow corner (SS, 0.63 V, 100 C) with 38 ps
of setup uncertainty and 5% OCV are given below.

==================== ========================================================
Path                 Budget
==================== ========================================================
SRAM read            218 ps clock to output plus a 10% derate, into a register before any compare or multiply
Heap step            Two cycles: a level read, then a four-way grandchild compare and write-back
Admission            One cycle: an offer against the bound left by all earlier commands
Extraction           The next node is ready within 3 cycles of an extract request
Distance lane        Operand register, difference and 9 by 9 bit product, two-stage adder tree, fixed latency
Ports                500 ps outside on the fetch ports, 625 ps on the query and result ports, 1.25 ns on AXI4-Lite
==================== ========================================================

7. Throughput
=============

The heap takes one update every 2 cycles and the two arrays retire one
candidate every 2 cycles, so the datapath sustains 0.5 candidates a cycle, or
400 M candidates/s at 800 MHz. An extraction merges with the next offer, so it
takes no candidate slot. ``N`` is the number of new neighbors of an expansion
and ``L`` the time from an extraction to the arrival of the last vector of its
expansion.

The bounds on the rate for a list of 32 IDs are given below in candidates a
cycle.

=============== ================ ==============================================
Bound           Candidates/cycle Reason
=============== ================ ==============================================
Datapath        0.5              Two cycles a candidate in the arrays and heap
Response port   N / (2N + 4)     Two beats a vector and four a list
List SRAM       N / 32           16 writes and 16 reads of a list that waits
Visited table   N / 32           One lookup a list ID
=============== ================ ==============================================

Of the engine's own bounds, the list SRAM binds below ``N`` = 16 and the
datapath above. This holds for a list that waits in the list SRAM, as nearly
every list does on the workload, and the visited table gives the same bound for
a list that does not. The response port allows less than 0.5 at every ``N``
(0.40 at ``N`` = 8, 0.44 at 16 and 0.47 at 32), so over all cycles it binds
from ``N`` = 14, where it falls below ``N / 32``. The window figure of section
8 leaves out the cycles in which the arrays are idle while a response beat
moves. The port therefore does not bound that figure, and the list SRAM lowers
it only through the stalls that it causes.

In the workload run at seed 1 (RTL 24ee5f6) the rate window holds 3,879
candidates in 7,747 busy cycles, two a candidate, so the window figure would
reach at most about 400.6 M candidates/s even with no stall.

The ring holds ``D`` expansions, so the rate reaches 0.5 candidates a cycle
only if ``D >= 1 + L / (2N)``. With the testbench's latency of 80 to 160 cycles
on both the list and the vectors, ``L`` is about 260 cycles, which asks for
``D`` of 17 at ``N`` = 8 and 23 at ``N`` = 6. ``D`` is set to 24.

8. Throughput Measurement
=========================

The engine counts its own rate in the registers ``WINDOW_CAND`` and
``WINDOW_CYCLES``. In each search the rate window opens at the first offer of
expansion ``2D`` and closes at the last non-void extraction, in the cycle in
which the controller issues that extraction to the heap, its place in the
command order of section 2.3, so that the pipeline's fill and drain are left
out. The window's candidate and cycle counts both close there: the running
counts of each extraction's issue cycle are kept while it is in flight and
taken when the heap's answer is non-void, and an offer taken before that answer
stands after the extraction and is not counted. Expansions ``D`` to ``2D - 1`` are all
extracted from the offers of expansion 0, and their vectors are requested only
as the visited table reaches their lists, so the pipeline still fills while they
are evaluated. By the first offer of expansion ``2D``, every expansion in
flight was extracted on the END of one earlier expansion, as in steady state. A
search whose last non-void extraction comes before the first offer of
expansion ``2D`` has no window. A cycle in
the window is counted unless no candidate beat enters the arrays in it while a
response beat is transferred on the response port. Latency that the depth does not hide, list and visited
stalls and heap stalls are therefore all counted. ``WINDOW_CAND`` counts the
offers made in the window.

The workload run of the testbench prints two figures over all its searches:

* ``FIGURE mcand_per_s``: 800 times the change of ``WINDOW_CAND`` over the
  change of ``WINDOW_CYCLES``. This is the figure of the throughput goal.
* ``FIGURE port_mcand_per_s``: 800 times the change of ``CANDIDATES`` over the
  change of ``LAYER0_CYCLES``, with the port bound ``800 N / (2N + 4)`` for the
  workload's mean ``N`` (``CANDIDATES`` over ``EXPANSIONS``) beside it.

9. Sizes and Margins
====================

The requirements' target is about 50,000 standard cells before scan and
buffering, divided by unit as in the table below, of which the two distance
arrays take 20,000 at ``LANES`` = 16. ``LANES`` may lie between 8 and 16, and
the first synthesis fixed it at 16 (runs table). The measured column gives the
cells of each unit in the synthesized netlist of the current RTL, as ``make
check-cells`` counts them without buffers, inverters, ties and macros (run
W14's synthesis). The total, 59,052 cells, is 1.18 times the target: the
target is missed, for the reasons in the last column, chiefly the heap, and
the miss stands in the pending list as ``own:cells:count``. The synthesized
netlist holds 72,967 standard cells in all.

=================== ============================================ ======== ======== =====================================================================
Plan item           Units                                        Planned  Measured Reason for the difference
=================== ============================================ ======== ======== =====================================================================
Distance arrays     gse_distance                                 20,000   9,706    Each lane serves one dimension of each beat, so the two arrays hold 32 products of 9 by 9 bits. The figure includes the result buffer
Heap                gse_heap                                     7,000    22,437   The stages hold the SRAM words that they read (1,568 bits) and forward results between operations in flight (section 4.1.10)
Visited table       gse_visited                                  5,000    1,846    The tags and epochs are in the four SRAMs, so the logic is the fold, two tag compares a bank and the epoch
Fetch and staging   gse_fetch, gse_staging, gse_nbr_list         5,000    8,555    The staging write buffers and arrival bits take 1,536 flip-flops, and the list unit buffers a beat and its words
ID FIFO             gse_id_fifo                                  none     6,629    Not in the first plan. 128 tokens of 34 bits are held in flip-flops (section 5.3 of the unit interfaces)
Controller          gse_ctrl                                     4,000    4,083    The expansion ring of 24 entries, the eight counters and the rate window's counts at the issue of each extraction in flight
Ports and registers gse_query_buf, gse_results, gse_csr, top     5,000    5,796    The result list keeps 16 keys of 56 bits in order, in flip-flops
Total                                                            50,000   59,052   Missed, 1.18 times the target
=================== ============================================ ======== ======== =====================================================================

The ceiling of 100,000 cells in the limits is a separate figure, and is met. The 14 macros
take 16,910 um2. At 52% starting utilization with the first estimate of
7,500 um2 of cells, the core was about 306 um by 153 um, a 2:1 rectangle. The
floorplan document derives the final outline from the first synthesis.

9.1 Layout Margins
------------------

The repairs of the layout aim at the margins of the following table, over
the uncertainty and derates of the constraints. The floorplan document
derives each one. Release 1.4 changed the hold margin and added the SRAM
clock leads.

==========================  ============  ============  ==========================================
Margin                      Release 1.3   Release 1.4   Basis
==========================  ============  ============  ==========================================
Setup at SS                 10 ps         10 ps         flow against sign-off, run R1
Hold at FF                  20 ps         15 ps         flow against sign-off at each endpoint, R10 and its ECO
SRAM clock lead, heap       none          -15 ps        setup slack into the heap SRAMs
SRAM clock lead, others     none          50 ps         fakeram input hold, 50 ps
==========================  ============  ============  ==========================================

10. Power Feed
==============

The block is fed from the bumps of the chip above it. Each rail has 16 um
bumps on a 43.2 um grid in both directions, each centered on an M9 strap of
its own net. VSS columns stand 10.8 um west of the VDD columns and VSS rows
21.6 um above the VDD rows, which puts 32 VDD and 24 VSS bumps over the block.
The static IR analysis feeds each strap at 2 um steps under its bump, and
counts each SRAM at the power of the requirements (2.0 mW for a 256x64 and
3.0 mW for a 256x128 or 64x256 macro, 37 mW in all) in place of the power of
its Liberty view. The drop of the block and the drop of the chip above it
add, so the 2.5% limit of each rail is the block's share.

11. RTL Freeze
==============

The RTL is frozen at commit 24ee5f6. Sign-off measured a die of 337.392 um by
170.910 um (57,664 um2) and a core of 333.072 um by 166.590 um at freeze, in
the whole runs W2 and W3 of the runs table. From this point an RTL change needs a
reason from a report, a review or a failing test, and its run record names
that reason.

One RTL change followed the freeze. The list unit holds up to two waiting list
beats beside its beat buffer, so that a list burst leaves the fetch unit's
response head (commits c1e166c and 442c67f). Its reason is the stall report
of the workload run, which put 362 of 672 counted stall cycles at seed 1 on
list beats held at that head (run record of the second rate attempt). The
floorplan holds the outline at the freeze size, so the die stays at
57,664 um2, and the starting utilization of layout R5 is 52.36%.

A second change, the front-end arrival check, was reviewed, built and laid
out on a branch of its own, and was not taken into the design. It raised the
workload figure to 389.9 to 391.8 M/s, still short of 400, and it would start
at 61.11% utilization in the frozen outline (run record of the arrival check,
run Y2).

11.1 Derivative Outline
-----------------------

Release 1.2 put synthesis clock gates in place of the load multiplexers of
10,156 register bits, so the netlist of the frozen RTL fills only 50.92% of
the freeze outline. Release 1.3 is a derivative in a smaller 2:1 outline that
the same netlist fills at 52%. The core is sized from the floorplan's own
figures of layout R9, as the freeze outline was sized from the first
synthesis.

=====================  ====================  ==============================================
Quantity               Value                 Derivation
=====================  ====================  ==============================================
Cell area              11,343.0 um2          synthesized cells at the floorplan, before scan
SRAM area              16,909.6 um2          14 macros
Core area              54,332 um2            (11,343.0 + 16,909.6) / 0.520
Core height            164.700 um            610 rows of 0.270 um, from (54,332 / 2) ** 0.5
Core width             329.886 um            6,109 sites of 0.054 um, from 54,332 / 164.700
Starting utilization   52.00%                layout R10, floorplan check
Die                    334.206 x 169.020 um  core plus 2.16 um on each side
Die area               56,487 um2            the limit's goal is at most 57,664 um2
=====================  ====================  ==============================================

The core is 2.003 to 1 and 3.19 um narrower and 1.89 um lower than the
freeze outline. The pins, SRAM places and power grid follow from the new
outline as the floorplan document describes, and the bumps of section 10 fall
on the same grid, so the feed points are unchanged.

12. Kit Update
==============

The kit update that follows sign-off bans a set of standard cells and raises
the wire capacitance per unit length by 10% on M1 to M7. The updated views are
written by ``make kit-update`` from the installed kit into ``build/eco/kit``,
and the kit itself is never changed. The ECO is timed and checked against
these views.

12.1 Banned Cells
-----------------

A cell is banned when its Liberty data meet either of two rules:

* It is an inverting AND-OR or OR-AND gate in any threshold voltage, with a
  series stack of three or more transistors in either network. The output
  function must be the complement of an expression that uses only AND and OR,
  both at least once, and every input exactly once. Nested forms such as
  A2O1A1I and O2A1O1I are included. The pull-down depth of the un-inverted
  expression adds over an AND and takes the maximum over an OR, and the
  pull-up depth is the dual. NAND and NOR cells, majority gates and XOR cells
  are not AND-OR gates by this rule.
* It is an SLVT inverter or buffer (one input, output equal to the input or
  its complement) of the least Liberty area in its class. These are INVx1,
  INVxp33 and INVxp67 at 0.04374 um2, and HB1xp67 at 0.05832 um2. BUFx2
  (0.0729 um2) is larger than HB1xp67 and stays allowed.

Non-inverting AO and OA cells are kept, although their first stage can hold
the same stack. The update names the AOI and OAI cells only, and the stack of
an AO or OA cell drives just the input of its own output inverter, whose load
is inside the cell's characterized tables. The frozen layout holds 30,475 such
instances of 57 masters, so banning them would change more than a quarter of
its cells.

The rule gives 100 masters, one list for every corner, in
``build/eco/kit/banned_cells.txt``. The table below gives each banned cell,
its stack depths and its instances in the frozen layouts R4 (RTL 24ee5f6), R5
and R6 (both RTL 442c67f, R6 with the spare cells), counted from the routed
DEF by ``scripts/banned_count.py``. Layout R7, the one that the ECO takes, has
the cells and places of R6 and differs from it only in the wires of 130 nets
around one spot, so its counts are those of R6.

=============== ====== ====== ========== ====================================
Cell            Down   Up     Flavours   R4; R5; R6 (R, L, SL)
=============== ====== ====== ========== ====================================
AOI211x1        2      3      R, L, SL   21, 6, 21; 15, 1, 13; 17, 2, 15
AOI221x1        2      3      R, L, SL   1, 4, 7; 1, 2, 15; 0, 4, 19
INVx1           --     --     SL         1863; 2216; 2239
A2O1A1Ixp33     3      2      R, L, SL   0
A2O1A1O1Ixp25   3      3      R, L, SL   0
AOI211xp5       2      3      R, L, SL   0
AOI221xp5       2      3      R, L, SL   0
AOI222xp33      2      3      R, L, SL   0
AOI311xp33      3      3      R, L, SL   0
AOI31xp33       3      2      R, L, SL   0
AOI31xp67       3      2      R, L, SL   0
AOI321xp33      3      3      R, L, SL   0
AOI322xp5       3      3      R, L, SL   0
AOI32xp33       3      2      R, L, SL   0
AOI331xp33      3      3      R, L, SL   0
AOI332xp33      3      3      R, L, SL   0
AOI333xp33      3      3      R, L, SL   0
AOI33xp33       3      2      R, L, SL   0
O2A1O1Ixp33     2      3      R, L, SL   0
O2A1O1Ixp5      2      3      R, L, SL   0
OAI211xp5       3      2      R, L, SL   0
OAI221xp5       3      2      R, L, SL   0
OAI222xp33      3      2      R, L, SL   0
OAI311xp33      3      3      R, L, SL   0
OAI31xp33       2      3      R, L, SL   0
OAI31xp67       2      3      R, L, SL   0
OAI321xp33      3      3      R, L, SL   0
OAI322xp33      3      3      R, L, SL   0
OAI32xp33       2      3      R, L, SL   0
OAI331xp33      3      3      R, L, SL   0
OAI332xp33      3      3      R, L, SL   0
OAI333xp33      3      3      R, L, SL   0
OAI33xp33       2      3      R, L, SL   0
HB1xp67         --     --     SL         0
INVxp33         --     --     SL         0
INVxp67         --     --     SL         0
=============== ====== ====== ========== ====================================

Layout R4 holds 1,923 banned instances of 7 masters, 1.8% of its 108,549
logic cells, and layout R5 holds 2,263 of the same 7 masters, 2.0% of its
110,508 logic cells (run W4). Layout R6 holds 2,296 of 6 masters, 2.0% of its
114,091 logic cells (run R6), and so does R7. Most of the family is absent because the flow
already excludes the fractional-drive cells. The spare cells use none of
them.

12.2 Wire Capacitance
---------------------

Both parasitic views of the kit are scaled. The router's layer RC
(``setRC.tcl``) gets 1.1 times the capacitance of M1 to M7 and of the signal
and clock wire averages, which stand for layers below M8. The extraction rules
(``rcx_patterns.rules``) get 1.1 times the coupling and fringe capacitance of
every table for a wire on M1 to M7, including the tables toward M8 and M9,
because a wire's capacitance comes from the tables of its own layer.
Resistance, via resistance and every table of M8, M9 and the pad layer stay
as the kit has them. The kit's layer RC names no M8 or M9 value, so those layers keep the
technology LEF's values as before.

12.3 Checks
-----------

Two checks hold the views and the ECO to the update. Each is seen to fail on
its bad inputs in ``make check-bad-eco``.

============== ================================================ ==========================================
Target         Passes when                                      Bad inputs
============== ================================================ ==========================================
check-banned   ``BANNED_DESIGN`` (DEF or netlist) holds no      A small netlist with two banned cells, and
               banned master                                    the frozen routed DEF
check-rc       every capacitance of M1 to M7 is exactly 1.1     The kit's own rules and layer RC in place
               times the kit's, and every other value equals    of the scaled ones
               the kit's
============== ================================================ ==========================================

12.4 ECO and Changed Instances
------------------------------

The ECO starts from the frozen routed layout and never changes its outline,
ports, pin order, SRAM places or power grid. Each banned instance is replaced
where it stands, as the table below gives. A cell of two is placed next to
the old cell's origin, and the pair keeps the old cell's threshold voltage.
The flow's excluded cells (the fractional drives among them) never reach the
layout, so only these three banned masters can occur.

================ ========================== ==========================================
Banned master    Replacement                Wiring
================ ========================== ==========================================
AOI211x1         AND2x2 and NOR3x1          AND2 of A1 and A2 drives NOR3 input A
AOI221x1         AO22x1 and NOR2x1          AO22 of A1, A2, B1 and B2 drives NOR2 input A
INVx1 (SLVT)     INVx1 (LVT) in place       same footprint and pins, so its wires stay
================ ========================== ==========================================

A logic cell is any standard-cell instance other than fill, decap, tap,
spare and spare tie cells. Fill and decap cells are removed before the repairs and placed again
in the free space after routing, so their number and names follow the free
space and they are not counted. Tap cells are not counted either, and the
ECO must leave every one of them as it was. The same holds for the 1,152
spare cells and 48 spare tie cells, which are counted apart. A logic cell is changed when it
is added, removed, resized (a new master, a threshold voltage swap
included), or moved (the same master at a new place or orientation). A cell
that is both resized and moved counts once.

The banned cells' replacements are the banned instances that were removed or
given an allowed master, and the cells added in their place. Every other
changed logic cell counts against the limit of the requirements. The base of
that share is the layout that the ECO takes, R10, with its 102,310 logic
cells (R9 of release 1.2.1 had 103,921, R8 of release 1.2 had 106,010 and R7
of release 1.1 had 114,091), so fewer than 5% of them may change beyond the
replacements. ``scripts/eco_changes.py`` counts both from the frozen and
ECO DEFs and writes the list of changed instances with their masters before
and after and the reason for each.

13. Power
=========

13.1 Breakdown of Release 1.1
-----------------------------

The block is one of 32 engines on the accelerator, so its standard-cell power
counts 32 times on the chip. Sign-off of the hand-off layout of release 1.1
(run W8S) read 62.68 mW in the workload run of the testbench at the typical
corner. The 14 SRAMs take 37.46 mW at the power that section 10 fixes for
them, which leaves 25.22 mW in the standard cells. The breakdown by kind is
given below (run record of the power breakdown, run PW1).

================================ ======= ====== ======
Kind                               Cells     mW  Share
================================ ======= ====== ======
Clock tree buffers and inverters   1,696  8.807  34.9%
Clock gates                          131  0.039   0.2%
Register clock pins               17,723 10.256  40.7%
Register data                             0.748   3.0%
Combinational logic               96,006  5.033  20.0%
Leakage, all threshold voltages           0.336   1.3%
================================ ======= ====== ======

Three quarters of the standard-cell power is clock. Of the 17,723 registers,
9,023 are behind the 131 clock gates of the RTL (heap, distance arrays and ID
FIFO entries) and 8,604 see every clock edge. Of these, 8,059 change their
value in under 10% of the workload's cycles. Their clock pins draw 7.45 mW
and their share of the clock tree is at most 6.38 mW.

13.2 Plan
---------

The levers below were weighed on the breakdown of release 1.1 before any
change was made. Savings are upper bounds from that breakdown, because a gate
only saves the cycles in which it is closed and draws power of its own
(about 0.3 uW for ICGx1 on the free clock).

=========================== ========================================== ============ ==============
Lever                       Cells or registers reached                 Saving (mW)  Decision
=========================== ========================================== ============ ==============
Clock gates from the load   Free-running registers with a load enable  up to 13.8   taken (R8)
enables of registers        shared by four bits or more: list, ID and
                            result buffers, staging words, controller
                            ring and bases, query beats, visited words
Gates per word of the       ``u_staging.arrived`` (512 bits) and       up to 1.0    held back
arrival flags               ``u_nbr_list.arrived`` (64), set and
                            cleared a bit at a time
Finer gating inside the     heap levels and array operands behind      up to 1.8    with the first
heap and distance arrays    their unit gates, open on 47% of edges                  lever
Gating of units idle in     the distance arrays and list unit          within the   with the first
the upper-layer walk                                                   first lever  lever
Data gating of wide buses   combinational logic, 5.03 mW in all        under 1      not taken
Leaner clock tree           8.81 mW of tree, whose leaves behind new   within the   with the first
                            gates stop with their registers            first lever  lever
Threshold-voltage and size  leakage, 0.336 mW, of which SLVT 0.305     under 0.3    not taken
recovery on paths with
slack
=========================== ========================================== ============ ==============

The first lever needs no RTL change. Synthesis puts an ICGx1 in front of each
set of four or more register bits that share a load enable, in place of their
hold multiplexers, including registers behind the RTL's own gates. The RTL,
its cycle behaviour and the bench stay those of release 1.1, so the change
goes into a new frozen layout R8 with its kit-update ECO, in the outline,
pins, SRAM places and power grid of R7. The arrival flags are held back
because a gate per word needs an RTL change for at most 1 mW. Data gating and
threshold-voltage recovery reach too little to pay for a change.

13.3 Clock Gates
----------------

A gate that synthesis adds takes the load condition of its registers as its
enable. For registers with a reset, that condition holds the synchronous
reset, so the gate is open while its domain's synchronized reset is asserted,
as section 5 requires of every clock gate. Its test enable is joined to
``scan_en`` when the scan flops are swapped in after the floorplan, so that
every gate is open in shift mode. ``scripts/clock_gate_check.py`` holds every
gate of a netlist to both rules (test enable from ``scan_en`` through buffers,
and at least one register behind it), and the reset tests of the top-level
bench on the routed netlist from random start states (``make check-gate``)
show that every gated register takes its reset.

The target of the release is a standard-cell power (``power_mw`` less
``macro_power_mw``) of at most 21.4 mW in the sign-off of the hand-off layout,
15% below release 1.1 in the same workload run. Sign-off computes it as the
goal ``cell_power_mw`` of the hand-off and metal-fix configurations, and
records it without a bound for the frozen layout.

13.4 Results
------------

Sign-off of releases 1.2, 1.2.1 and 1.3 read the standard-cell power below
in the same workload run, with the bench's 41,081 cycles and 383.2 M/s of
release 1.1 (runs W8, W8S, W10, W10S, W11, W11S, W12 and W12S).

=============================== ============ ============ ============= ===========
Layout                          Release 1.1  Release 1.2  Release 1.2.1 Release 1.3
=============================== ============ ============ ============= ===========
Frozen layout (R7, R8, R9, R10) 24.96 mW     17.27 mW     17.33 mW      15.08 mW
Hand-off layout (ECO)           25.22 mW     17.54 mW     17.57 mW      15.34 mW
=============================== ============ ============ ============= ===========

Release 1.3 takes 2.23 mW off the hand-off layout of release 1.2.1. The clock
stage sizes the root below each clock gate by its load, so the synthesis
gates drive BUFx4f roots in place of BUFx24, and the tree below the gates
draws 1.77 mW less, the gates 0.10 mW and the tree above them 0.16 mW less,
with 0.16 mW less leakage (runs PW3 and PW4).

The hand-off layout of release 1.2.1 meets the target of 21.4 mW with
17.57 mW, 30% below release 1.1. Its 0.03 mW over release 1.2 is the 14
clock buffers of the SRAMs (0.23 mW), less what the lighter register leaves,
the logic and the leakage of fewer SLVT cells give back (runs PW2 and PW3). The arrival flags and the levers marked not taken in section 13.2 were left as they are.
