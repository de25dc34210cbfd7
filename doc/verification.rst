.. ============================================================================
.. verification.rst : top-level testbench and its runs
.. ============================================================================

=====================================
Anahuac-GSE Verification Plan
=====================================

1. Testbench
============

The top-level testbench ``gse_tb`` (``tb/gse_tb.sv``) holds one instance
``dut`` of ``gse`` and drives every port of it as the interface specification
describes. It was written from the specification and the case format alone. A
run is chosen with ``+test=NAME`` and may take ``+seed=N`` (default 1), which
seeds the testbench's own random numbers, so a run repeats exactly in every
simulator. ``+period_ns`` sets the ``clk_core`` period (default 1.25 ns), and
``+cases=DIR`` moves the case folder from ``tests/cases``. A run ends with
``BENCH PASS`` or ``BENCH FAIL`` after a line ``FIGURE cycles N`` that gives its
length in ``clk_core`` cycles.

Every expected output comes from the case files of ``tests/cases``, which the
transaction-level model writes. The testbench compares the result stream and
both request streams with them beat for beat, and adds checks of its own that
need no model (section 3).

1.1 Clocks and resets
---------------------

``clk_cfg`` toggles at every rising edge of ``clk_core``, in the same time step,
so it rises on every other ``clk_core`` edge. ``scan_en`` and ``scan_in`` are 0.
Both resets are held for 20 ``clk_core`` cycles from time 0. Every later reset
is pulsed at its minimum length (8 ``clk_core`` or 8 ``clk_cfg`` cycles), and
each pin changes a quarter cycle after a ``clk_core`` edge.

Procedural drivers sample the ports at a clock edge and change their outputs an
eighth of a cycle later. Verilator shows a change made by a suspended process at
the edge itself to the design's registers at that same edge, which would move
every such input a cycle early.

1.2 Memory model
----------------

The memory model stands for the adjacent router and HBM. It holds the graph
image of the running case, answers each request after a latency drawn evenly
from 80 to 160 cycles, and then offers the due beats one a cycle in random
order. Beats of one request therefore arrive out of order and interleaved with
others. A run may hold ``mem_req_ready`` low at random and leave random gaps in
the response stream. While ``core_rst_n`` is low at its pin, the model drops
every beat in flight and answers no request, because the router is reset with
the engine. For the timing part of ``core_reset`` (section 4.3) the model
answers every request after exactly 100 cycles and in request order.

The runs of section 2.1 move these settings. A run may draw the latency of list
requests from a range of its own, give a share of requests a long latency, or
answer in request order at one latency. Latencies up to 4,095 cycles are
allowed, because the model keeps due beats on a wheel of 4,096 cycles.

1.3 Host ports
--------------

The query host sends the queries of a case back to back unless a run inserts
random gaps. The result sink drives ``res_ready`` at random in most runs and
holds it at 1 during a core reset. The AXI4-Lite master starts the address and
data phases of a write together or in either order with a lag of up to three
cycles, takes responses after a random wait of up to three cycles, and can run
a write and a read at once.

2. Runs
=======

The runs are listed below. Sign-off runs them from the list in
``design.json``, and ``tb/Makefile`` runs the same list. The common checks of
section 3 apply in every run.

============ ===================================== ================================================ =============================================================== ===========
Run          Cases                                 Stimulus                                         Checks beyond the common ones                                   Findings
============ ===================================== ================================================ =============================================================== ===========
workload     wide/workload                         No back-pressure                                 Rate figures (section 5), ties and duplicate vectors            F3 F4 F5 2.4 2.5
basic        small/basic, small/burst              ``mem_req_ready`` low 25%, full response load,   Stray second beats dropped and held first beats replaced,       F6 2.1
                                                   ``res_ready`` low 50%, query gaps, extra beats   40 queries against the 32-query buffer
ef1          small/ef1                             Moderate back-pressure everywhere                EF 1 and K 1                                                    F1 2.1
ef255        small/ef255, small/drain              Moderate back-pressure everywhere                EF 255 and K 16, every node of the graph expanded               F1
ip           small/ip, small/ties                  Moderate back-pressure everywhere                Inner product, keys ordered by ID alone                         None
k16          small/k16                             Moderate back-pressure everywhere                K 16                                                            None
limits       small/clamp, small/k31, small/layer0, Moderate back-pressure, then latency 4 to 24     Register clamps, register changes between cases with slots and  None
             then small/clamp 180 times                                                             query numbers carried on, 550 searches past the epoch wrap
revisit      large/revisit, large/workload         Moderate back-pressure everywhere                Distinct results on a graph larger than the visited table       F2
csr          small/short twice                     Random write order and response waits            Register map (section 3.3), writes during each search, STATUS   None
core_reset   small/short                           Four core resets in traffic, then four resets    Reset window, first access, lost and stray beats, cleared       F7 F8
                                                   with a fixed memory latency                      state, port timing after a reset (section 4.3)
cfg_reset    small/short                           Four cfg resets in searches                      Reset window, first access, latched search values               F7
both_reset   small/short                           Four resets of both domains in traffic           Reset window, first access, lost and stray beats, cleared state F7 F8
============ ===================================== ================================================ =============================================================== ===========

Moderate back-pressure holds ``mem_req_ready`` low in 10% of cycles, leaves 10%
of due response beats for a later cycle, holds ``res_ready`` low in 20% of cycles
and inserts query gaps. In ``basic`` the response port carries a beat in every
cycle in which one is due, so it runs at full load. The extra beats of
``basic`` are a second beat with no first beat held, or a first beat that the
query's own first beat then replaces, each before 40% of the queries.

``small/burst`` sends 40 short searches back to back, so the query buffer fills
and the port must close at 32 waiting queries and reopen as each one starts.
``small/drain`` sets ``MAX_EXPANSIONS`` to 1023, above the 400 nodes of the
graph, so each search expands every node it reaches and runs until the heap is
empty. Its heap holds up to 222 keys, so every key written to levels 4 to 7 is
extracted again and its order checked through the list requests.
``small/ties`` drains the heap in the same way with the inner product. Its first
query is all zeros and its second is zero from dimension 1 on, so every
distance of the first search is ``0x800000`` and most of the second are shared
by several nodes. Their keys are therefore ordered by ID alone.

The lengths of the runs on the RTL of commit ``6567236`` are given below, from
``make -C tb run`` and ``make -C tb four-state`` with seed 1. The cycles are
those of the Verilator run. The four-state runs of the reset tests start from
unknown values and differ by a few hundred cycles. The times are wall-clock
seconds on one core of a shared machine, so they vary from run to run.

============ ============ ============= ==================
Run          Cycles       Verilator (s) Four-state (s)
============ ============ ============= ==================
workload     42,601       0.66          1.09
basic        115,089      1.22          1.22
ef1          51,243       0.70          0.82
ef255        56,761       0.67          1.09
ip           60,809       0.79          0.92
k16          25,189       0.38          0.57
limits       361,533      3.70          2.12
revisit      112,425      1.62          1.22
csr          29,367       0.46          0.58
core_reset   47,745       0.40          0.87
cfg_reset    13,773       0.21          0.26
both_reset   33,979       0.46          0.69
Total        950,514      11.3          11.5
============ ============ ============= ==================

2.1 Crowded visited table
-------------------------

Four more runs load the visited table far beyond the other runs and move the
order in which lists arrive. They are meant for a front end that checks list
beats against the table as they arrive, where an ID found on arrival can be
evicted again before its list is looked up. Their graphs ``collide`` and
``bank0`` are described in the test cases document (Anahuac-GSE Test Cases,
section 8). In ``collide`` 1,000 nodes share 48 sets of the table, so a set
holds two of about 21 IDs, and its lists hold repeated IDs, empty entries
between IDs and the node's own ID. In ``bank0`` every ID lies in bank 0, so
every list beat holds eight IDs of one bank. Every run compares its results,
requests and counters with the model as in section 3.

The runs are not in the sign-off list, which holds its limit of twelve runs.
``make -C tb arrival`` runs each of them at seeds 1 to 3 (``SEEDS``), and
``make ci`` runs that target after the unit benches. ``make
check-arrival-mutants`` runs them on the mutants of section 8.5.

The runs are listed below. The results are those of the testbench of commit
``f4329a5`` on the RTL of the frozen block with its one later change
(Anahuac-GSE Engine Specification, section 11).

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 6 9 10 25

   * - Run
     - Cases
     - Stimulus
     - Seeds
     - Budget (cycles)
     - Result
     - Mutants killed (section 8.5)
   * - arrival_spread
     - collide/evict, bank0/evict
     - Latency 8 to 600 cycles, 3% of requests 1,000 to 2,500, random beat order, ``mem_req_ready`` low 10%, response gaps 20%, ``res_ready`` low 20%
     - 1, 2, 3
     - 600,000
     - PASS at seeds 1, 2, 3
     - evicted_hit, evicted_next, pending_forward, last_forward, bank_conflict, beat_order, unarrived_read, hold_overrun
   * - arrival_early
     - collide/evict, bank0/evict
     - Lists back in 4 to 40 cycles and vectors in 300 to 900, so lists wait long for their turn, ``res_ready`` low 20%
     - 1, 2, 3
     - 400,000
     - PASS at seeds 1, 2, 3
     - evicted_hit, evicted_next, pending_forward, last_forward, bank_conflict, beat_order, unarrived_read, hold_overrun
   * - arrival_inorder
     - collide/evict, bank0/evict
     - In request order at one latency of 8 to 64 cycles drawn from the seed, no stall on any port, so list beats arrive at full port rate
     - 1, 2, 3
     - 160,000
     - PASS at seeds 1, 2, 3
     - evicted_hit, evicted_next, pending_forward, last_forward, bank_conflict, beat_order, hold_overrun
   * - arrival_reset
     - collide/reset
     - Lists back in 4 to 600 cycles and vectors in 200 to 600, six core resets, each just after a list beat that leaves its list short while an older list still owes beats
     - 1, 2, 3
     - 400,000
     - PASS at seeds 1, 2, 3
     - evicted_hit, evicted_next, pending_forward, last_forward, bank_conflict, beat_order, unarrived_read, hold_overrun, reset_arrived

A list beat that arrives while an older list still owes beats cannot be looked
up before that list, so its list waits in the list SRAM, and a beat that leaves
its own list short means the reset falls in mid-list. After each reset of
``arrival_reset`` the counters must read 0 and the registers keep their
values. The case then starts again from query 0, and its results, requests
and counters must equal the model's. The run fails if a reset finds no such
beat within 20,000 cycles. At every seed all six resets fell while a list
waited.

The lengths of the runs at each seed are given below. The times are
wall-clock seconds of the Verilator runs of ``make -C tb arrival`` on one core
of a shared machine.

=============== ================ ================ ================
Run             Seed 1           Seed 2           Seed 3
=============== ================ ================ ================
arrival_spread  349,159 (2.3 s)  348,123 (2.1 s)  350,083 (2.2 s)
arrival_early   194,965 (1.3 s)  192,973 (1.6 s)  193,049 (1.3 s)
arrival_inorder 84,727 (0.7 s)   77,403 (0.7 s)   78,081 (0.7 s)
arrival_reset   143,959 (1.0 s)  235,401 (1.9 s)  228,487 (1.5 s)
=============== ================ ================ ================

The in-order run also prints the rate figures of section 5 for each of its
cases, named after the case (``FIGURE collide_mcand_per_s``). They are
figures of that run alone, at its latency and with its graphs, and are not
the figure of the throughput goal. They are listed below.

=============================== ====== ====== ======
Figure (``arrival_inorder``)    Seed 1 Seed 2 Seed 3
=============================== ====== ====== ======
Memory latency (cycles)         53     9      13
``collide_mcand_per_s``         281.2  281.9  282.1
``collide_port_mcand_per_s``    205.0  212.9  212.1
``collide_mean_new_neighbors``  9.51   9.51   9.51
``bank0_mcand_per_s``           114.1  113.3  113.4
``bank0_port_mcand_per_s``      90.2   93.1   92.8
``bank0_mean_new_neighbors``    4.54   4.54   4.54
=============================== ====== ====== ======

The workload run printed the same figures at seeds 1 to 3 before and after
these runs were added.

2.2 Rate window bench
---------------------

The top-level bench ``tb/window_tb.sv`` (``make -C tb window``, also in CI)
runs the three runs of graph ``window`` (test cases, section 4.1) from a reset,
once with each response's beats returned in request order 1 cycle after the
request and once 30 cycles after it, with no stall on any port. It sends one
query at a time, reads ``WINDOW_CAND`` and ``WINDOW_CYCLES`` before the query
and after ``QUERIES_DONE`` counts it, and fails when the change of
``WINDOW_CAND`` differs from the model's count of the offers of expansions
``2D`` to ``jlast - D`` (specification, section 8), or when a query without a
window changes ``WINDOW_CYCLES``. The result beats are compared with the run's
expected results. With full lists and responses this close, the first distance
after the last non-void extraction is taken before the heap answers that
extraction. The controller before its snapshot was taken at the extraction's
issue counted that offer: the bench failed all six runs on it (one offer too
many a search in ``limit80`` and ``ef64``, and one offer and two cycles in
``limit49``, whose searches have no window), and passes them since.

3. Checks
=========

3.1 Streams
-----------

The checks made on every transfer are listed below. Slots and query numbers
count from 0 after a core reset, so when cases follow one another without a
reset, the expected tags and query numbers are moved on by the requests and
queries seen since the reset.

==================== =========================================================================================
Stream               Check
==================== =========================================================================================
Results              Every beat equals the model's, ``res_last`` included
Results              The first beat of a query carries the next query number modulo 256, and the rest carry the same
Results              Keys rise strictly within a query, IDs are distinct, and a query has at most ``k`` beats
Vector requests      The sequence equals the model's, and each asks for two beats in the next slot modulo 256
List requests        The sequence equals the model's, and each asks for four beats in the next slot modulo 16 with tag bits 7:4 at 0
Requests             Every beat lies below unit 2^20, and no tag is reused while it still owes beats
Responses            Every beat of every request is delivered exactly once, and none is in flight at the end of a case
All                  Nothing beyond the model's outputs within 400 cycles after a case, and nothing with no case running
==================== =========================================================================================

3.2 Counters
------------

Each case reads the eight counters before its first query and after its last
result, and checks their changes as listed below. ``STATUS`` must read 0 at both
points.

=================== ===========================================================================================
Counter             Expected change
=================== ===========================================================================================
QUERIES_DONE        The queries sent, and the model's count
VECTOR_FETCHES      The vector requests seen
LIST_FETCHES        The list requests seen
EXPANSIONS          The model's count
CANDIDATES          The model's count, and the testbench's own count of layer-0 vector fetches
WINDOW_CAND         At most the change of ``CANDIDATES``
WINDOW_CYCLES       At most the change of ``LAYER0_CYCLES``
LAYER0_CYCLES       At most the cycles between the two reads
=================== ===========================================================================================

The testbench's own count of layer-0 fetches is every vector request less the
upper-layer ones. When ``MAX_LAYER`` is above 0, a search fetches the entry
node once and then every entry of each upper-layer list it fetches. The layer of
a list request follows from its address and the ``LIST_BASE`` registers, and its
entries are counted in the graph image.

3.3 Registers
-------------

The ``csr`` run checks the register block on its own, then runs
``small/short`` twice. The checks are listed below.

========================================= ====================================================================
Case                                      Check
========================================= ====================================================================
Reset values                              Every register, ``STATUS`` 0 and the counters 0
Write and read back                       Three random values in each register read back as their fields, other bits 0
Byte strobes                              All 16 strobe patterns on ``ENTRY_ID``
Address bits 1:0                          Reads of ``ID`` at offsets 1 to 3, a write of ``ENTRY_ID`` at offset 3
Read-only and unmapped addresses          Writes are answered OKAY and change nothing, and unmapped reads return 0
Write and read at once                    Both complete, eight times
Writes during a search                    Each query runs alone; once its search has issued a request, every register is overwritten with random values and then restored. Results, requests and counters must equal the model's
Queries waiting                           Three queries sent during the first search; ``STATUS`` shows the search running and three or four queries buffered
========================================= ====================================================================

The first ``small/short`` run also writes every register with bits set outside
its field, because those bits must be ignored.

3.4 Protocol and watchdog
-------------------------

A monitor on each of the nine valid/ready channels checks that an offered
transfer stays offered with the same payload until it is taken, and that valid,
ready and an offered payload are never unknown. It stands aside while the
channel's domain is in reset. A run fails at its twentieth error, after 400,000
cycles or its own cycle budget (section 2.1), or when 40,000 cycles pass with no
transfer on any port, or on the engine's own ports while a case runs.

4. Resets
=========

4.1 Reset window
----------------

The specification takes each reset pin through two synchronizer stages and
gates every ready and valid output with the second. The testbench models those
two stages and checks every edge of the domain's clock as listed below. Edge E1
is the first edge at which the pin is low and F1 the first at which it is high
again.

================ ======================================= ===================================================
Edges            Synchronizer                            Check
================ ======================================= ===================================================
E1, E2           First, then second stage takes reset    None, and a query taken here is lost
E3 to F2         Second stage holds reset                Every ready and valid output of the domain is 0
F3 onward        Released                                An access offered for F3 must complete correctly
F3 to F3 + 255   Core domain only                        ``qry_ready`` stays 0 while the visited table clears
================ ======================================= ===================================================

4.2 Reset runs
--------------

Each reset falls a quarter cycle after a ``clk_core`` edge, alternately at an
edge where ``clk_cfg`` rises and at one where it does not. With the minimum
lengths the release falls at the same offset. A configuration transfer is in
progress at each reset, from background reads and rewrites of registers.

The ``core_reset`` run resets the engine four times while ``small/short`` runs:
between the two beats of a query, while a search has requests in flight, while
results leave, and as the second beat of a query is offered. In the first case
the second beat is offered inside the reset window and must not be taken there.
In the last it is offered just before the pin falls, so the engine takes it at
the first edge after, and the query it completes must be lost. After each reset
the beat that was offered across the reset is offered again for F3 and taken
as a new beat, or query 0 of the case is offered for F3. The case then starts
again from query 0, and its results, requests and counters must equal the
model's. The registers must keep their values and the counters must read 0.

The ``both_reset`` run resets both domains four times in the same places, the
third time with the core pin falling three cycles after the cfg pin. The first
query beat after the reset is a second beat with no first beat, which must be
dropped. The first configuration access is a write and a read offered together
for F3. The registers must read their reset values before the case is written
again.

The ``cfg_reset`` run sends the queries of ``small/short`` one at a time and
resets the configuration domain once in each search, 0 to 60 cycles after its
first request. The running search must finish with its latched values, the
registers must return to their reset values, ``QUERIES_DONE`` must not fall,
and a write and a read offered for F3 must complete. The next query is sent
only after the registers have been written again.

4.3 Timing after a reset
------------------------

After its four resets in traffic, the ``core_reset`` run resets the engine four
more times and sends query 0 of ``small/short`` 274 to 277 cycles after each
pin rises, one cycle later each time. Nothing stalls, and the memory model
answers in request order after 100 cycles. The testbench records every
``clk_core`` cycle of the ports from the first query beat until 400 cycles
after the last result and response beat. The record holds ``qry_ready``,
``res_valid``, ``mem_req_valid`` and ``mem_rsp_ready``, and ``res_last``,
``res_data`` and ``mem_req_data`` while their valid is 1. The payloads are
masked while valid is 0 because those registers are not reset. The records and
the eight counters of the last three searches must equal those of the first,
and every search is also checked against the model.

4.4 Start state
---------------

The reset runs start from a zero state in Verilator and from unknown values in
the four-state simulator. ``make -C tb random-start`` repeats the three reset
runs with every register and memory of the design set to random values at
time 0.

5. Rate Figures
===============

The ``workload`` run prints the figures below from the counter changes over its
six searches. ``FIGURE mcand_per_s`` is the figure of the throughput goal.

=============================== ===================================================
Figure                          Value
=============================== ===================================================
``mcand_per_s``                 800 times ``WINDOW_CAND`` over ``WINDOW_CYCLES``
``port_mcand_per_s``            800 times ``CANDIDATES`` over ``LAYER0_CYCLES``
``port_bound_mcand_per_s``      800 N / (2N + 4) for N = ``CANDIDATES`` / ``EXPANSIONS``
``mean_new_neighbors``          N
=============================== ===================================================

The run gives no back-pressure, so its figures show the engine's own rate at the
testbench's latency. It does not fail on a low figure, because sign-off judges
the goal.

5.1 Stall Causes
----------------

The file ``tb/gse_tb_stalls.sv`` is bound into ``gse`` in the builds of
``tb/Makefile`` and reads internal signals of the engine. It is not among the
bench files of ``design.json``, because the sign-off bench must not reach inside
``dut`` and also runs on netlists. It checks nothing and only prints.

It counts the stall cycles of the rate window, that is the cycles counted in
``WINDOW_CYCLES`` in which no candidate beat is in the arrays, and follows the
controller's window exactly, search by search. A candidate issued by the staging
unit keeps the arrays busy two cycles later, so each stall is charged to the
reason why no candidate was issued two cycles before. An END marker at the head
of the candidate FIFO is charged to ``stall_heap`` while ``feed_ready`` is low
and to ``stall_other`` otherwise. The other causes are tried in the order of the
table below, and the first that applies is taken.

=============================== =============================================================================
Figure                          The staging unit issued no candidate because
=============================== =============================================================================
``stall_not_requested``         the candidate FIFO was empty while the list unit and visited table were idle
``stall_front_end``             the candidate FIFO was empty while the list unit or visited table held IDs
``stall_heap``                  the arrays' result queue was full (``feed_ready`` low)
``stall_list_beat``             the head vector's beat waited behind a list beat held at the fetch head
``stall_staging_full``          the head vector's beat was refused by a full staging write buffer
``stall_vector_late``           the head vector had been requested and the memory had not yet returned it
``stall_other``                 an END marker took the issue cycle, or none of the above applied
=============================== =============================================================================

A vector whose two beats have passed the port but are not yet in the staging
SRAMs keeps the cause that held it before they arrived. ``FIGURE
window_new_neighbors`` gives the offers of the window over the END markers that
the controller took in it, the mean ``N`` of the window. The probe also prints
a line with the counted cycles, those with a candidate beat and the stalls. In
the workload runs at seeds 1 to 3 the two parts added up to the change of
``WINDOW_CYCLES`` exactly.

6. Readings of the Specification
================================

Where the specification is silent or open to more than one reading, the
testbench takes the reading below.

================================================ =============================================================================
Point                                            Reading taken
================================================ =============================================================================
Reuse of a tag                                   The engine never issues a request on a tag that still owes beats
Reset window                                     From the third edge after the pin falls to the second edge after it rises
Visited table clear after a core reset           ``qry_ready`` stays 0 for the first 256 edges after the window
``STATUS`` bits 13:8 during a search             The running query may or may not count as buffered
``STATUS`` bit 0                                 Checked only while a search has issued requests and no result has left
``STATUS`` when idle                             Reads 0 in full once the results of a case have left
Counters after a case                            Settled 400 cycles after the last result
Response to a request taken in a core reset      None, because the router is reset with the engine
Query beat offered across a core reset           The host keeps it offered and the engine takes it as a new beat after the reset
First access after a reset                       Offered for F3 and must complete, at no stated cycle
Cases run back to back without a reset           Slots and query numbers carry on from the previous case
Port timing after a core reset                   The reset leaves one state and nothing changes while the engine idles, so the timing of a query depends only on the inputs from the cycle it is sent
================================================ =============================================================================

7. Limits
=========

The points below are not checked, or are checked only in part.

* In the runs of the locked bench, ``WINDOW_CAND`` and ``WINDOW_CYCLES`` are
  bounded only, and the rate figures are printed, not judged. ``WINDOW_CAND``
  is compared exactly with the model only in the rate window bench (section
  2.2), and ``WINDOW_CYCLES`` there only where a query has no window.
* A search that starts while the configuration domain is in reset may use
  either register value, so no run lets one start there.
* The random start state needs simulator options, which the sign-off run list
  does not carry yet. Sign-off's gate-level runs start from random values on
  their own.
* ``STATUS`` is checked at the points in sections 3.2 and 3.3 only.
* The scan ports are held at 0, and scan is not exercised.
* The memory model's latency is uniform, so no request waits longer than 160
  cycles to become due, except behind other due beats.
* No run checks the cycle at which an output changes against a reference,
  because the specification fixes no latency. A change that only moves
  outputs by a cycle or two is found only when it depends on how long the
  engine has idled (section 4.3).
* The runs of section 2.1 see only the ports. A front end that checks beats on
  arrival keeps records of found IDs, touched bits, a guard and restarts,
  and none of these is observed. A fault in them is found only where it
  changes an offer or a request in the generated timing. No run places a
  restart in the cycle of a list SRAM read, and none counts restarts or the
  cycles that a list beat is held.
* The table is empty of the current epoch during the upper-layer walk, so a
  front end that checked upper-layer beats against it would find nothing and
  change no output. No run can show that upper-layer beats are left
  unchecked.
* No graph has beats of one bank each that differ from beat to beat. The beats
  of ``bank0`` all lie in bank 0, and those of ``collide`` mix the banks.
* In the crowded-table runs the bank mutants of section 8.5 fail already in
  ``collide/evict``, which runs first, so no run shows that ``bank0/evict``
  alone would catch them.
* The crowded-table runs are not in the sign-off list, so sign-off's mutant
  draw, coverage and gate-level runs do not include them. They were run in
  Verilator at seeds 1 to 3, and in the four-state simulator
  (``make -C tb four-state-arrival_inorder`` and the like) at seed 1 only,
  where all four passed with the same cycle counts. No netlist was run.
* Whether a list still waits in the list SRAM at a reset of ``arrival_reset``
  follows from the order of the list requests and beats at the port. The SRAM
  itself is not observed.

8. Mutants
==========

Sign-off draws mutants of the RTL and runs the testbench on each. Three
mutants of the last whole draw survived the twelve runs. Each is kept as a
patch of the RTL in the test cases and is either killed by a unit bench or
proved equal to the RTL. Their outcome is listed below. Sign-off runs only the
top-level testbench on its mutants, so its own count still has all three as
survivors.

=============================================== ============================ =====================================================
Mutant                                          Outcome                      Command
=============================================== ============================ =====================================================
11, ``gse_distance``: the held distance is not  Killed by the unit bench of  ``make check-mutants-killed``
counted before the arrays are fed               the staging and distance
                                                units
97, ``gse_nbr_list``: ``exp_ready`` ignores the Killed by the unit bench of  ``make check-mutants-killed``
core reset                                      the list and fetch units
101, ``gse_nbr_list``: a slot is released while Proved equal to the RTL      ``make check-mutants-proof``
the beat buffer holds one of its beats          after reset, by induction
=============================================== ============================ =====================================================

Both mutants of the list unit are settled, and ``make check-mutants`` runs the
kill and the proof. The survivors of the draw with seed 2 are covered in
section 8.6.

8.1 Mutant 11
-------------

Mutant 11 lets ``feed_ready`` leave out a result held in the output register,
so the arrays take a candidate a cycle sooner and ``mem_rsp_ready`` and later
transfers move. The interface specification leaves the cycles of
``mem_rsp_ready`` free (section 2.5), so the testbench cannot check them. The
unit interfaces fix ``feed_ready`` exactly (section 6.4), and the unit bench
``tb/units/tb_staging_distance.sv`` now counts the tokens between the feed and
the taken results and checks ``feed_ready`` in every cycle after reset. On the
RTL it passes in Verilator and in the four-state simulator. On the mutant it
stops at the first miss, ``feed_ready 1 with 7 tokens held`` at seed 1.

8.2 Mutant 97
-------------

Mutant 97 drops ``~rst`` from ``exp_ready``, so the list unit can take a token
while the core reset is asserted. The unit interfaces require ``exp_ready`` to
be 0 in reset (section 3.1), and the unit bench ``tb/units/tb_list_fetch.sv``
already checks every ready of the list and fetch units in every reset cycle.
``make check-mutants-killed`` runs that bench in Verilator on a patched copy
of the RTL. It stops in the first reset with ``a ready is not 0 during reset``
at seed 1, and on the RTL the same bench passes (two-state, seed 1).

A proof of equality was tried first and is not kept. Both copies of the
controller, the list unit and the fetch unit were started from one state, and
every register was required to match except those that the mutant may write in
reset where they are not live. The induction step failed on ``item_id``. A
single-ID token taken in reset writes ``single_id``, and a void token after the
reset copies the single ID at ``single_head`` into the word of its END, so the
END leaves the list unit with another ``item_id``. The ID of an END is not
specified, and no run from reset was made to show the difference, nor a check
that it never reaches a port of the engine. The mutant is therefore killed at
the unit port rather than proved equal on the engine.

8.3 Mutant 101
--------------

Mutant 101 removes the term ``beat_valid & (beat_slot == release_slot)`` from
``slot_release``. The RTL and the mutant therefore differ only in a state in
which the guard term below is true.

.. code-block:: systemverilog

   held = (head_count != release_count) & beat_valid & (beat_slot == release_slot)

If ``held`` is false in every state that the unchanged list unit reaches after
a reset, the two copies, started from one state and given the same inputs,
have the same state and outputs in every cycle after the first reset. This
follows by induction over the cycles: while the states are equal, ``held`` is
false, so ``slot_release`` and with it every next state and output is the same
in both. In a reset cycle ``release_count`` and ``arrived`` take their reset
values and every ready is 0, so ``slot_release`` has no effect there.

``scripts/mutant_guard.sh list`` proves that ``held`` is never true. The wrapper
``tests/cases/mutants/list_guard.sv`` holds the list unit inside
``nbr_list_env``, which passes a list beat only after the request of its slot
was taken and only once, and none after a reset. It asserts reset in the first
cycle, and from the next cycle on it asserts ``held`` false together with the
invariants below, which make the set inductive.

======================= ==========================================================================================
Invariant               Statement
======================= ==========================================================================================
Slot counts             At most 16 slots are allocated, at most one finished list waits for release, and
                        ``fetch_word`` is 0 unless the head slot holds an open list
Hold queue              At most two beats, and the tail is the head plus the count
List request            While ``lreq_valid`` is 1, its slot is the last allocated and its list is not finished
One place               Each beat of each slot is owed, in the hold queue, in the beat buffer or arrived, and in at
                        most one of them
Free slots              A slot that is not allocated, or whose request is still waiting, has no beat in any place
Finished slots          No beat of a finished slot is owed, held or in the beat buffer
Head list               A beat of the head list from which a word was taken is in the beat buffer or arrived. A beat
                        of the head list in the buffer is not behind ``fetch_word``, and when it is the current beat
                        its written words are not behind the taken ones
======================= ==========================================================================================

Two parts of the unit are abstracted, and both only add behaviour, so a proof
on the abstract model holds for the unit. The SRAM macro is a black box whose
read data is a free input in every cycle, and ``current_data``, the word at the
head of the word queue, is cut to a free input. Neither appears in the guard or
in the invariants. The inputs of the token port, ``lreq_ready`` and
``item_ready`` are free, with no handshake rule. The proof is run with the
smtbmc engine of SymbiYosys and Yices. The runs of the list guard are listed
below. The first two were made while each target held this guard alone. The
last two are the list guard's part of the targets with the guards of the
draw with seed 2 (section 8.6), run beside other jobs.

================================== =================================== ===================== ===========
Run                                Engine                              Result                Time
================================== =================================== ===================== ===========
``make check-mutants-proof``       k-induction, depth 2, Yices         PASS, exit 0          128 s
``make check-bad-mutant-proof``    k-induction, then BMC (ABC bmc3)    Guard fails, exit 1   43 s
``make check-mutants-proof``       k-induction, depth 2, Yices         PASS, exit 0          406 s
``make check-bad-mutant-proof``    k-induction, then BMC (ABC bmc3)    Guard fails, exit 1   47 s
================================== =================================== ===================== ===========

The bad input ``tests/cases/mutants/bad_early_finish.patch`` lets a list
finish at word 14. The induction step then fails, and the BMC run finds
``held`` true in cycle 19 after reset, which ``make check-bad-mutant-proof``
requires.

The proof rests on the response rule at the list unit's own port, as
``nbr_list_env`` states it. That rule is argued from the fetch port rule of the
interface specification (section 2.5) and the steering of the fetch unit (unit
interfaces, section 5.2), and was not proved on the engine. The rule of the
wrapper is looser than the fetch unit, because a beat may arrive in the cycle
after its request is taken and its slot, index and data need not be held while
it waits.

8.4 Equivalence tool runs
-------------------------

``tools/mutant_equal.sh`` applies a patch to a copy of the RTL, builds the copy
into cells and proves it equal to the reference of the unchanged RTL, with both
sides in ``gse_env`` or ``nbr_list_env``. Outputs are compared after a common
reset, and the resets may fall again at any cycle. Both proofs ended undecided,
so ``make check-mutants-equal`` still fails and is not part of
``make check-mutants``. The runs of the script with one thread are listed
below.

======= ============================= ================ ========= ===========================================================
Mutant  Scope                         Exit             Time      Report
======= ============================= ================ ========= ===========================================================
97      ``gse_env``, whole engine     2, INCONCLUSIVE  1,496 s   No relation between the registers was found, 531 registers have no partner
101     ``nbr_list_env``, list unit   2, INCONCLUSIVE  1,313 s   No relation between the registers was found, no run reached a difference
======= ============================= ================ ========= ===========================================================

A second run of each with every register kept in synthesis (the same script
with ``--registers keep`` added to the build of the copy, not committed) ended
the same way, after 1,348 s for mutant 97 and 686 s for mutant 101. Without the
wrapper, mutant 101 ended NOT-EQUIVALENT after 74 s at frame 3,460, after list
beats for slots that held no request. The proof fails as it must on a mutant
that changes the outputs. With the bad patch of the test cases (Anahuac-GSE
Test Cases, section 7) on the list unit, ``make check-bad-mutant`` saw
NOT-EQUIVALENT at ``exp_ready`` after 4 s.

8.5 Front-end mutants
---------------------

Nine hand-written mutants of the visited table and the list unit stand for the
faults that a front end checking beats on arrival could bring. Each is a patch
of the RTL in the test cases (``tests/cases/arrival_mutants``).
``make check-arrival-mutants`` applies each to a copy of the RTL, builds the
testbench on it and runs the crowded-table run named below at seed 1. The
target passes only when every such run ends in ``BENCH FAIL`` or a failed
assertion, and fails on a run that passes, ends with no verdict or does not
build.

The mutants and their outcome are listed below. The target run is the one
that ``make check-arrival-mutants`` uses. Every crowded-table run was also run
on each mutant at seeds 1 to 3, and every run of section 2 at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 13 11 36 13 15 12

   * - Mutant
     - Unit
     - Change
     - Target run
     - Crowded-table runs that fail
     - Runs of section 2 that fail at seed 1
   * - evicted_hit
     - gse_visited
     - The last ID evicted in a search still hits until the next eviction, as a found ID evicted before its turn
     - arrival_early
     - All four at seeds 1 to 3
     - workload, revisit
   * - evicted_next
     - gse_visited
     - The ID evicted in one cycle still hits in the next, as a touched bit set a cycle late
     - arrival_inorder
     - All four at seeds 1 to 3
     - revisit
   * - pending_forward
     - gse_visited
     - A write still pending in its bank is not forwarded to a read of its set
     - arrival_inorder
     - All four at seeds 1 to 3
     - workload, ip, limits, revisit
   * - last_forward
     - gse_visited
     - The write of the previous cycle is not forwarded to the next lookup
     - arrival_spread
     - All four at seeds 1 to 3
     - workload, revisit
   * - bank_conflict
     - gse_visited
     - Stage 1 never holds back for a pending write of its bank
     - arrival_inorder
     - All four at seeds 1 to 3
     - All twelve
   * - beat_order
     - gse_nbr_list
     - The word fetch takes any beat of the head list from the beat buffer, not only the beat that is due
     - arrival_spread
     - All four at seeds 1 to 3
     - All twelve
   * - unarrived_read
     - gse_nbr_list
     - A list SRAM read waits for any beat of its list, not for the beat that holds the word
     - arrival_spread
     - arrival_spread, arrival_early and arrival_reset at seeds 1 to 3. arrival_inorder passes
     - All twelve
   * - hold_overrun
     - gse_nbr_list
     - The hold queue takes a third list beat
     - arrival_inorder
     - All four at seeds 1 to 3
     - All twelve
   * - reset_arrived
     - gse_nbr_list
     - A core reset keeps the arrival bits of the list slots
     - arrival_reset
     - arrival_reset at seeds 1 to 3. The other three pass
     - None

``hold_overrun`` and one of the ``reset_arrived`` runs stop at the list unit's
own assertion that a list beat arrived twice. The others fail on the first
request or result that differs from the model's. ``reset_arrived`` survives
``core_reset`` and ``both_reset``, whose resets fall at points chosen from the
query, request and result streams, and is killed only by ``arrival_reset``.
``evicted_next`` survives ``workload`` at seed 1. ``unarrived_read`` survives
``arrival_inorder``, because there the beats of a list arrive in order and none
is read before it is written.

``make check-arrival-mutants`` passed on the testbench of commit ``30cbeed``
in 21 minutes, with every mutant killed by its target run. The crowded-table
kills of the table come from the same copies. The kills of the runs of
section 2 come from a first build of each mutant, whose testbench differed
only in the latency of ``arrival_inorder``, which those runs do not use.

8.6 Draw with seed 2
--------------------

Sign-off draws a second set of mutants with ``--seed 2``. On the RTL of
release 1.2, which is the RTL of the frozen block, the twelve runs caught 25 of
the 30 mutants drawn over all modules (83.3%, below the bar of 85%) and 19 of
the 20 drawn in control logic (95%, against 70%). Sign-off set aside 14
mutants by its rule for RAM pins and scan mode and drew others in their place.
It proved none equivalent, because its proofs of the six survivors stopped at
their time limit.

None of the six survivors changes a port of the engine, so no run of the
top-level testbench can catch one, and sign-off's count at this seed stays at
25 of 30. Each is kept as a patch of the RTL in the test cases
(``seed2_m015.patch`` and so on) and is settled as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 30 34 26

   * - Mutant
     - Change
     - Why no port changes
     - Outcome
   * - 15, ``gse_query_buf``
     - The write enable of the buffer SRAM is 1 in every enabled cycle, so a
       load also writes the registered port beat into the word that it reads
     - The SRAM model returns the old word in a write cycle, and a word that a
       load has read is written again before it is read next
     - Proved on the unit, query guard
   * - 21, ``gse_distance``
     - ``stage_valid[1]`` takes 1 in place of ``feed_valid``, so the stage
       flags are 1 in every cycle after a reset, the array clock gates stay
       open and idle cycles take a new beat 0 sum
     - A sum completes only with a candidate's beat 1, and its beat 0 sum is
       taken in the cycle before
     - Proved on the unit, distance guard
   * - 23, ``gse_distance``
     - ``entry_done[6]`` resets to 1
     - Entry 6 is written when a token takes it, before the head reaches it
     - Proved on the unit, distance guard
   * - 28, ``gse_results``
     - The start condition of the output is inverted for ``output_done``
       alone, so ``output_done`` pulses in idle cycles while the list is
       empty, and an empty output ends a cycle late
     - The controller reads ``output_done`` only in its output state, and the
       list then holds at least the key of the layer-0 entry node
     - Killed by the unit bench of the result list
   * - 29, ``gse_results``
     - ``out_index`` is also set to 1 at the start of an empty output
     - ``out_index`` is read only while a result beat waits, and every start
       of a beat also sets it
     - Proved on the unit, results guard
   * - 109, ``gse_heap``
     - At age 3 the lower key of an insertion takes lane 1 for index 0 and
       lane 3 for index 1, because the case item ``2'd1`` of ``lane`` reads
       as ``2'd0``
     - The lower key is the parent key of an insertion at age 3, which no
       record, stage register or output reads
     - Proved by the next state of the heap

The result list bench already failed on mutant 28 before this draw, because
the early pulses ended its searches with results missing. It now also checks
that every ``output_done`` closes an output that ``start_output`` opened and
comes after the last beat, and stops on mutant 28 in the first cycles after
reset with ``ERROR output_done with no output started``. On the RTL it passes
in Verilator and in the four-state simulator.

The guard proofs work as the proof of mutant 101 (section 8.3).
``scripts/mutant_guard.sh`` takes the name of a guard, and each wrapper in the
test cases holds the unchanged units, asserts reset in the first cycle, and
from the next cycle on asserts that ``held`` is false, with the invariants
that make it inductive. ``held`` is true in the states in which the mutant
could write a register or drive an output other than the RTL does, so while
it is false the two copies keep the same outputs. The guards are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 30 38

   * - Guard
     - Units and cut signals
     - Rule of the environment
     - ``held``
   * - ``query``
     - ``gse_query_buf``, SRAM as a black box
     - ``load_request`` only while a query is available and none is loading,
       as the controller asks for it in the cycle after a search start
     - A load reads a word that was not written since its last read or the
       reset
   * - ``distance``
     - ``gse_staging`` feeding ``gse_distance``, SRAMs and clock gate cells as
       black boxes, ``slot_full`` and both partial sums free
     - A core reset lasts at least two cycles (8 at the pin, which the
       synchronizer keeps)
     - A sum completes in mutant 21 and not in the RTL, a sum completes with a
       beat 0 sum not taken in the cycle before, or entry 6 is looked at by
       the head before a token took it after the reset
   * - ``results``
     - ``gse_results``, compare flags free
     - ``clear`` and ``start_output`` only while no output runs, from a reset
       or ``output_done`` to the next ``start_output``
     - An empty output starts while a result beat waits

The distance guard does not cover the array clock gates. In mutant 21 the
arrays are clocked in cycles in which the RTL's gates are closed, but every
stage of a candidate beat is clocked in both, and the query bytes load only
with ``query_valid``, so a completing beat sees the same partial sums. This
step is argued, not proved. The query guard rests on the SRAM model of the
testbench, which returns the old word in a write cycle. The kit gives the
macro as a black box, and a macro that passed the new word through would make
mutant 15 a real fault.

``scripts/mutant_next_state.sh`` flattens the unchanged heap and the mutant
copy, with the macros and the clock gate cell as black boxes, and pairs every
net, register and output of the same name except the nets that the mutant
changes (``step``, ``carry_below_parent`` and ``carry_equal_parent``). It
passes only when the equivalence passes of Yosys prove every pair equal for
every state and input. The proof needs no reset and no rule of the
environment, so mutant 109 is equal to the RTL in every cycle.

The equivalence tool of section 8.4 was tried first on mutant 109, with the
heap alone and scan held at 0. It ended NOT-EQUIVALENT at the
write enable of the level-5 SRAM in frame 201, and ended the same way in
238 s on a copy of the heap whose only change was a comment, so the result
says nothing about the mutant. Its witness names a race, which points at the
heap's clock gate. With registers paired it stopped on registers with no
partner. The cause was not followed further, and the tool is not used for the
heap.

Each proof is seen to fail on a planted fault, as listed below with the
last runs of ``make check-mutants-proof`` and ``make check-bad-mutant-proof``,
which took 940 s and 648 s beside other jobs. The time of a failing guard is
that of its trace.

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Proof
     - Planted fault
     - Result
     - Time
   * - ``query``, mutant 15
     - None
     - PROVED, depth 2
     - 2 s
   * - ``query``
     - ``bad_query_address.patch``: a load reads the slot after the head
     - Guard fails in cycle 6
     - 2 s
   * - ``distance``, mutants 21 and 23
     - None
     - PROVED, depth 8
     - 1 s
   * - ``distance``
     - ``bad_feed_beat.patch``: the feed marks beat 0 as beat 1
     - Guard fails in cycle 8
     - 1 s
   * - ``results``, mutant 29
     - None
     - PROVED, depth 4
     - 1 s
   * - ``results``
     - ``bad_early_done.patch``: ``output_done`` at the offer of the last
       beat, before it is taken
     - An invariant fails in cycle 6
     - 1 s
   * - Next state, mutant 109
     - None
     - PROVED, every pair
     - 529 s
   * - Next state
     - ``bad_upper_lane.patch``: an insertion at age 3 compares with the
       wrong lane of the upper key
     - 58 pairs unproven
     - 587 s

In the results guard the planted fault breaks an invariant first, in the
cycle in which ``output_done`` comes early, before the guard itself would
fail.

9. Spare and Metal-Fix Checks
=============================

The spare cells and the metal-only fix flow have the project's own checks
below. Each is seen to fail on its bad input in ``make check-bad``,
``make check-bad-eco-changes`` or ``make meco-bad``.

=========================  ==============================================  ==============================================
Check                      Passes when                                     Bad input
=========================  ==============================================  ==============================================
``check-spares``           every cluster holds the plan's masters and one  ``tests/cases/spares_bad``: a cluster short of
                           tie cell, unused spares are tied with outputs   its XOR2, a wired NAND2 output, a far cell, a
                           open, the reach is within 45 um and the         far control register and a moved spare
                           control units' median within 15 um, and with
                           ``SPARE_START`` every spare keeps its master
                           and place
``eco-changes``            no tap or spare cell changed                    ``tests/cases/eco_changes_bad`` with a moved
                                                                           spare
``meco-map``               every mapped cell finds a free spare of its     ``eco/patches/bad``, a 32-bit register
                           master within 45 um
``meco-report``            every cell and fill keeps its master and place  the kit-update ECO against R7, which moved and
                                                                           resized cells
``meco-equivalence``       the fix's netlist is proved equal to the        the fix of patch A against the released
                           patched synthesis                               synthesis
``meco-bench``             the patch's bench test passes on the fix's      the released netlist
                           netlist (``patch-bench-gate``)                  (``patch-bench-gate-released``)
=========================  ==============================================  ==============================================

The difference stage of the flow checks each match of a patched net to a
layout net on fresh random values before the patch is mapped, and builds a
failing one again from the patched netlist. Values drawn at random are no
proof, so only the equivalence proofs and sign-off's equivalence check stand
for the function of a fix.

10. Hand-off and Layout Pictures
================================

The checks below judge the hand-off models and the pictures and tables of
the run records. Each is seen to fail on its bad input, ``top-model`` and
``model_derates.py`` in ``make top-model-bad`` and the other three in
``make check-bad``.

=========================  ==============================================  ==============================================
Check                      Passes when                                     Bad input
=========================  ==============================================  ==============================================
``top-model``              every port group's worst slack at a test top    ``tests/cases/top_model_bad``: a model with one
                           with the hand-off models is within 5 ps of      clock-to-output arc 15 ps longer, and a model
                           sign-off's, and the abstract, the models and    without ``res_last``
                           the top hold the same pins
``congestion_image.py``    every route guide line reads, on a known        ``tests/cases/congestion_bad``: a guide line
                           layer and on the gcell grid                     without its layer
``path_breakdown.py``      every path report holds its clocks, data path   ``tests/cases/path_breakdown_bad``: a report
                           and slack                                       cut before its slack line
``model_derates.py``       every arc of the writer's model takes its       ``tests/cases/top_model_bad``: the writer's
                           derate and uncertainty from the figures of the  models without the post-step (writer, failed
                           views session, and every figure finds its arc   by ``top-model``), figures that lack the
                                                                           arrivals of ``qry_ready`` without derates
                                                                           (plain), an arc from ``qry_valid`` to
                                                                           ``qry_ready`` (through) and a model without
                                                                           ``res_last`` (unused)
``layout_account.py``      every cell that the layout stages and the ECO   ``tests/cases/layout_account_bad``: a buffer
                           add to the synthesized netlist fits a class,    whose name no layout step gives
                           and the account matches the layout's logic      (``layout_account_class``) and a layout that
                           cells in count and within 0.01 um2 in area      lists one cell twice
                                                                           (``layout_account_balance``)
=========================  ==============================================  ==============================================
