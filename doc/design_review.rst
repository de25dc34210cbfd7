.. ============================================================================
.. design_review.rst : plan review findings and their cover
.. ============================================================================

=====================================
Anahuac-GSE Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through it.
A second set of cases was raised against the plan later, and the model, the
units and the runs found more faults, which are listed in section 1.3. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Section 1.4 holds the review of a later change
to the front end. Section 2 gives the state of each cover.

1.1 First review
----------------

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Every offer was admitted after an extraction, so each query ran to its
       expansion limit.
     - High
     - The heap is bounded by ``EF`` and the search ends after ``D``
       consecutive void extractions or at ``MAX_EXPANSIONS``, as revised by
       case 2.1.
     - Recall report at ``EF`` 1, 16, 64 and 255; bench runs ``ef1`` and
       ``ef255``.
   * - F2
     - A node evicted from the visited table was returned several times.
     - High
     - The result list drops an offer whose ID it already holds.
     - Bench run ``revisit`` on a graph of 3,000 nodes, whose results are
       distinct and equal the model's.
   * - F3
     - Min-side and max-side heap operations collide on the level SRAMs.
     - High
     - The heap section carries the level SRAM schedule of the four orders.
       A min-side operation after a min-side or before a max-side one is held
       one slot.
     - Heap unit bench, all four orders against a reference heap; the
       workload's rate figure.
   * - F4
     - The list buffer needs 32 SRAM cycles an expansion and IDs had no
       storage.
     - High
     - Beat buffer, in-order lists go straight to the lookups, ID FIFO of 128
       tokens. A waiting list beat goes ahead of word reads.
     - Workload figures; list unit bench with lists out of order.
   * - F5
     - The rate figure hid latency starvation.
     - High
     - ``D`` = 24 from the latency budget. The figure counts every stall but
       the port-bound ones, as revised by case 2.5.
     - ``FIGURE mcand_per_s`` and ``FIGURE port_mcand_per_s``; the bench's own
       count of fetches against ``CANDIDATES``.
   * - F6
     - Staging pairs could not keep reads and writes apart.
     - Medium
     - The beat index selects the pair, with a two-beat write buffer per pair.
     - Bench runs at full port load with random response order; the staging
       no-loss assertion.
   * - F7
     - Ports stayed open for two cycles after a reset asserted.
     - High
     - Every ready and valid output is gated by its domain's synchronized
       reset. Queries taken in those two cycles are lost, and a stray
       ``qry_last`` beat is dropped.
     - Bench reset runs with the handshake assertion and an access in the
       first cycle after each reset.
   * - F8
     - A clock gate closed at power-up kept its unit out of reset.
     - Medium
     - Each gate is enabled while its domain's reset is asserted.
     - Gate-level runs from random starts; the four-state reset simulation.
   * - F9
     - IR analysis counted 69 mW of macro power instead of 37.
     - Medium
     - Run-time copies of the fakeram Liberty views without power groups.
     - The sign-off power figure of the macros, 37 mW.
   * - F10
     - The cell limit allows 150,000 cells.
     - Medium
     - The limit stays a ceiling. The project counts cells before scan and
       buffering against the requirements' about 50,000 (``make
       check-cells``); the synthesized netlist's 59,052 miss it, by unit in
       the specification (section 9), listed as ``own:cells:count``.
     - Cell count at every synthesis in the runs table and the README.

1.2 Second set of cases
-----------------------

The second set of cases is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 2.1
     - Expanded nodes used up ``EF``, so a search with a small ``EF`` stopped
       two hops from its entry.
     - High
     - ``EF`` bounds only the heap. The search ends at ``D`` consecutive void
       extractions or at ``MAX_EXPANSIONS``.
     - Recall report; bench runs ``ef1`` and ``basic``.
   * - 2.2
     - Offers queued after admission saw a stale bound, so a farther node
       evicted a nearer one.
     - High
     - The heap compares each offer with the bound left by all earlier
       commands, so its answers equal a sequential heap's.
     - Heap unit bench against a sequential reference, with back-to-back
       offers in all four orders.
   * - 2.3
     - Skew between the two clock pins is covered by no timing check.
     - Medium
     - The integration holds the pins within 10 ps. The block adds that skew
       to the uncertainty between the two clocks.
     - The inter-clock uncertainty in the functional SDC; sign-off timing.
   * - 2.4
     - Equal distances made the expansion order depend on memory timing.
     - High
     - Every comparison uses the 56-bit key ``{distance, id}``.
     - Model and bench cases with duplicate vectors.
   * - 2.5
     - The rate figure could never reach 400 because pipeline fill and drain
       were counted.
     - High
     - The rate window runs from the first offer of expansion ``2D`` to the
       last non-void extraction, because the fill was seen to last past
       expansion ``D``.
     - Workload run ``FIGURE mcand_per_s``; the rate run record.

1.3 Later findings
------------------

The findings below came from the model, the unit benches and the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - 3.1
     - With ``EF`` of 16 or more the heap seldom runs empty, so a search runs
       to ``MAX_EXPANSIONS``. At ``EF`` 255 and 1,020 expansions a query on
       3,000 nodes computes 4,061 distances.
     - Medium
     - None in the engine. ``MAX_EXPANSIONS`` is the setting of the work per
       query, and the specification says so.
     - Recall report, which gives expansions and distances per query.
   * - 3.2
     - With 32 IDs a list and fewer than about 16 new neighbors an
       expansion, the visited table and the list SRAM, not the arrays, bound
       the rate.
     - Medium
     - None yet. Two lookups a cycle would lift the bound. The sustained
       workload uses a graph whose lists overlap little.
     - Workload run; rate run record.
   * - 3.3
     - A later heap operation on the same path needs the earlier one's result
       in the same cycle, which is a data hazard as well as an SRAM
       collision.
     - Medium
     - Replace-max operations chain their results. A min-side operation after
       a min-side one or an insertion is held one slot.
     - Heap unit bench, measured cycles of each order.
   * - 3.4
     - The heap takes about 27,000 cells against the plan's 7,000, because
       whole SRAM words are held while in flight and written back.
     - Medium
     - The plan takes the measured size of each unit, with the reason for
       each difference (specification, section 9). The heap's cells are
       divided by function in its own section (4.1.10). The heap is unchanged.
     - Cell count in the runs table, ``make heap-cells``.
   * - 3.5
     - List beats that wait for the list SRAM fill the fetch unit's skid
       register and stop vector beats on the response port.
     - Medium
     - A waiting list beat goes ahead of word reads, and a hold queue of
       three beats takes a list burst off the fetch unit's head. List beats
       still stall the port when two lists arrive together.
     - Rate run records, workload stall causes.

1.4 Review of the front-end change
----------------------------------

The arrival check in the front end, the third change aimed at the throughput
goal, was put through the design review of the change, and its findings are
listed below. The table gives the review's fixes as proposed, before the
change was built. The change was then built with every fix on its own branch,
and the built form of each fix and the run that covers it are given in the
arrival check run record, section 9.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - A1
     - Read as testing every position skipped earlier in the list, the guard
       retests a position that an earlier carrier approved. With the set {5
       older, 1028}, list [5, 2055, 99] then offers 2055, 5 and 99, and the
       model 2055 and 99.
     - High
     - Test only the positions skipped since the previous item of the same
       list, and disarm their records when the carrier leaves stage 3. Change
       not built.
     - None, change not built. A directed case and random few-set lists against
       the model would cover it.
   * - A2
     - The last positions of a list are skipped and then touched by an item of
       the same list after its slot was released. The guard then misses them,
       or the restart reads the next list's ID, or the search hangs.
     - High
     - Keep the slot, its arrived bits, records and token until the list's end
       marker leaves stage 3, index the guard by the item's own slot, and
       rewind the word fetch on a restart. Change not built.
     - None, change not built. A directed case with all 16 slots busy and a
       short list latency would cover it, with slot assertions.
   * - A3
     - A restart in the cycle of a list SRAM read pushes the stale word after
       the flush, ahead of the restart word.
     - Medium
     - The flush also cancels the read in flight. Change not built.
     - None, change not built. A directed restart in the cycle of a word read
       would cover it.
   * - A4
     - The checks lengthen the hold of a list beat. A beat of eight bank-0 IDs
       needs at least eight check cycles, and at ``N`` = 16 about 59% of beats
       take more than their four writes.
     - Medium
     - Give a waiting beat's checks priority over drains, or add a third beat
       entry. Change not built.
     - None, change not built. The workload's stall count of held list beats
       would cover it.
   * - A5
     - The change adds about 2,764 um2 of cells against 15 um2 of headroom at
       52% in the frozen core, which gives 57.0%, or a die of about 63,050 um2
       against the limit of 57,664 um2.
     - High
     - None within the frozen outline, whose limit stands. Change not built.
     - None, change not built. Synthesis and the layout check of utilization
       would cover it.
   * - A6
     - A touched found ID packed into the same word as a later survivor is
       emitted after that survivor, looked up and offered while the model skips
       it. Such an ID takes up to three reads, not one.
     - Medium
     - Give every word-queue entry a mask of the halves it emits and count the
       extra reads. Change not built.
     - None, change not built. A directed beat with seven survivors and a read
       count would cover it.
   * - A7
     - An eviction that sets its touched bits two cycles later lets the next
       item miss them. Table from [5, 77, 1032, 2059] and list [9, 1032] offers
       9 against the model's 9 and 1032.
     - Low
     - Set the touched bits in the cycle after the eviction, or compare the
       previous cycle's eviction at the carrier. Change not built.
     - None, change not built. A directed back-to-back case with an assertion
       would cover it.
   * - A8
     - The workload figures mixed upper-layer beats into the checked IDs and
       survivor words, and the summed SRAM cycles (16,328) did not follow from
       the budget (15,892).
     - Low
     - Recounted for layer 0, with the figures that include upper-layer beats
       named, in the arrival check run record, sections 3 and 4.
     - None (document).
   * - A9
     - The rate tables gave 0.50 candidates a cycle at ``N`` = 16, above the
       response port's ``N / (2N + 4)`` of 0.44.
     - Low
     - The port bound stands beside the rates in the arrival check run record,
       section 4.
     - None (document).
   * - A10
     - The forwarding of checks from the pending and last-write registers is
       never used, because a drain or a stage-1 read always holds a bank whose
       pending register is valid.
     - Low
     - Remove the forwarding. Change not built.
     - None, change not built. An assertion that no check is issued on a bank
       with a pending write would cover it.
   * - A11
     - Restarts are neither counted nor bounded. A list in which each item
       evicts the next one's set gives about 16 restarts.
     - Low
     - Skip a found ID only when no item in flight ahead of it shares its set,
       which removes the restart and findings A2 and A3. Change not built.
     - None, change not built. An adversarial list and a restart count would
       cover it.
   * - A12
     - ``EMPTY_ID`` kept as a survivor costs list SRAM reads in short lists.
     - Low
     - Treat ``EMPTY_ID`` as skipped, with no record. Change not built.
     - None, change not built. A list with empty halves against the model would
       cover it.
   * - A13
     - The reset of 5,120 record flops (about 300 um2) was not costed, and the
       beat buffer had no layer flag per slot.
     - Low
     - Reset only the valid bits and add 16 layer flags. Change not built.
     - None, change not built. Synthesis and an upper-walk test with no checks
       would cover it.

1.5 Review of release 1.1
-------------------------

The points raised against release 1.1, and the power recovery of release
1.2, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - The standard cells draw 25.2 mW in the workload run, three quarters
       of it clock, and 8,059 free-running registers hold their value in
       nine cycles of ten or more.
     - High
     - Synthesis gates every set of four or more register bits that share
       a load enable (specification, section 13). Layout R8 and its ECO.
     - Power breakdown PW1, sign-off goal ``cell_power_mw`` in runs W10
       and W10S, ``make check-clock-gates``, ``make check-gate``.
   * - S1
     - ``make signoff`` was not run as one command on the release commit.
     - Medium
     - Run ``make signoff`` and ``make meco-patches`` each as one command in
       a fresh clone of the release commit with an empty build folder.
     - Runs W10 and M6 (``runs/r8_clock_gates.rst``).
   * - S2
     - Every sign-off run judged the same 123 of the die's 612 DRC windows,
       and the mutants check ran one draw only.
     - Medium
     - The drc check ran with draws 2 and 3 on the hand-off layout, and the
       markers that the draws found were routed again at their cause. The
       survivors of the mutants check's draw 2 were killed or proved.
     - Runs D1 to D7 (``runs/r8_clock_gates.rst``) and U1 to U4
       (``runs/s2_mutants_seed2.rst``).
   * - S3
     - The proof of patch B's netlist against the patched RTL ended
       undecided, with 547 registers without a partner.
     - Medium
     - The proof takes the spare flop under its synthesized twin's name and
       state, with the polarity from the names file.
     - Run M5 on release 1.1's hand-off layout and ``make meco-patches``
       (run M6).
   * - S4
     - Patch B touched 68 nets and the router rerouted 4,694 others, so
       every mask from M1 to M7 changed.
     - Medium
     - The fix's routing holds the wires of every untouched net, and a mask
       report lists the layers that differ from the hand-off GDS.
     - Runs M5 and M6, ``make meco-masks``, ``make meco-bad-masks``.

1.6 Review of release 1.2
-------------------------

Release 1.2 met the power target but ended in SIGNOFF FAIL on drc and
clocks. The points raised against it are listed below, with the runs of
release 1.2.1 that cover them (``runs/r9_release121.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - Four V0.M1.AUX.3 markers in three builds, each a 36 nm M1 jog of the
       router between two V1 cuts across a pin's arm over its V0. Routing a
       marked net again reached only the windows that a draw held, and drew
       the same jog again on ``_007354_`` (runs W10 and D8).
     - High
     - Every route stage routes from M2 up, so the router draws no M1 wire
       (R9: 0 um of M1, 0 router violations). ``scripts/m1_wires.py`` fails
       a routed DEF with any M1 wire or patch of the router; the per-net
       reroute list is removed.
     - Runs W11 and W11S (drc draw 1), D10 to D14 (draws 2 to 5 of the
       hand-off, draw 2 of the frozen layout), all PASS; ``make check-bad``
       (``m1_wires``) and ``make check-final``.
   * - T2
     - Four register clock pins at 74.0 ps against 60 ps at TT on one leaf
       of the visited table's corner, which three SRAM clock pins had made
       120 um long (run W10).
     - High
     - The clock stage gives each SRAM clock pin a BUFx12f of its own, fed
       by the net that feeds its nearest register leaf.
     - Sign-off's clocks check in runs W11 (17.3 ps) and W11S (18.9 ps), 0
       of 17,627 pins over 60 ps at TT.
   * - T3
     - ``make power-breakdown`` stopped on the synthesis clock gates, so
       release 1.2 had no power by unit.
     - Medium
     - A synthesis gate takes the unit of the registers behind it, and one
       with no register behind it fails (``tests/cases/power_bad_gate``).
       The clock tree is split above and below the gates.
     - Runs PW2 and PW3, ``make check-power-cases``.
   * - T4
     - The release runs were not run on 1.2: ``make meco-patches`` as one
       command, patch B's whole sign-off and ``signoff run --release``.
     - Medium
     - Run them in a fresh clone of the release commit.
     - Runs W11, W11S, M7 and W11M in ``runs/r9_release121.rst``. The
       release-bar runs V7 and V8 were stopped for memory and not completed.
   * - T5
     - Sign-off's mutants check with ``--seed 2`` scores 83.3% against 85%,
       and a patience above 3 had not been tried on it.
     - Low
     - Tried with patience 10: the survivors' proofs still run under a
       20 s CPU limit and end without a verdict, so the score stays 83.3%.
       The project's own proofs and unit bench settle the six survivors.
     - Run U5 (``runs/r9_release121.rst``, section 7) and runs U1 to U4.

1.7 Review of release 1.2.1
---------------------------

Release 1.2.1 signed the three configurations off as open on the rate goal
alone, in the freeze outline at 50.92% starting utilization. The points
raised against it are listed below, with the runs of release 1.3 that cover
them (``runs/r10_release13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - N1
     - The netlist of release 1.2 fills only 50.92% of the freeze outline
       against the 52% of the requirements (``own:layout:starting_utilization``
       in the pending list, layouts R8 and R9).
     - Medium
     - A derivative 2:1 core of 6,109 sites by 610 rows (329.886 by
       164.700 um), sized from R9's floorplan figures, with the SRAMs, pins,
       grid and spares placed again by the floorplan script. The pending row is
       removed.
     - Layout check of R10: 52.00% at the floorplan, core 2.003 to 1, die
       56,487 um2. Global route with no overflow and 0 router violations,
       congestion picture ``doc/images/gse_congestion.png``. Runs W12 and W12S (SIGNOFF OPEN, goals only).
   * - N2
     - The tree builder put a BUFx24 root on every clock net, so each of the
       1,805 synthesis gates, which clocks at most six registers, drove a
       BUFx24 (run PW3: 0.25 mW of leakage, 2.3 mW in all).
     - Medium
     - The clock stage gives the tree builder a list of root cells, from
       BUFx24 down to BUFx4f, which it sizes by load. BUFx3 and BUFx2 roots
       gave the tree 34 and 39 ps of skew against 26 ps with BUFx4f.
     - ``scripts/clock_pins.tcl`` on R10: 1,799 synthesis gates on a BUFx4f
       root, 4 on a BUFx8, 2 on a BUFx24 (R9: 1,778 on a BUFx24). Sign-off's
       clocks check: worst register clock pin 25.8 ps (W12) and 27.6 ps
       (W12S) at TT, 0 of 17,627 over 60 ps. Run PW4: tree below the gates
       2.04 mW against 3.81 (PW3), leakage 0.29 against 0.45 mW,
       standard cells 15.34 against 17.57 mW.
   * - N3
     - ``signoff run --release`` did not complete on any configuration of
       release 1.2.1, because two such runs side by side ran the machine
       short of memory.
     - Medium
     - Run each configuration's release-bar run alone on the machine, one
       after the other.
     - Runs V9 to V11, each ``signoff run --release -j 8`` alone on the
       release clone's build, one after the other: SIGNOFF FAIL ``gse`` (28
       passed), ``gse_eco`` and ``gse_meco`` patch B (29 passed each), failed
       on the open rate goal alone, record check passing.
   * - N4
     - Sign-off's drc judges 123 of the die's windows a draw, and 301 of the
       612 windows of release 1.2.1's hand-off were judged by no draw.
     - Medium
     - Draws 1 to 5 on the hand-off layout and 1 and 2 on the frozen layout,
       each with its own output folder, and the windows that each adds.
     - Runs W12 and W12S (draw 1), D15 (draw 2 of R10) and D16 to D19
       (draws 2 to 5 of the ECO), all PASS with no marker. The smaller die
       has 578 windows: 295 judged on the hand-off layout and 189 on the
       frozen layout, 283 and 389 by no draw.
   * - N5
     - The hand-off timing models had not been read at a top level.
     - Medium
     - ``make top-model`` times a test top that holds ``gse`` as a library
       cell and abstract, with the requirements' port budgets carried to its
       ports, and compares each port group's worst slack with sign-off's. A
       changed arc and a missing pin each fail it
       (``tests/cases/top_model_bad``).
     - Run H1 on release 1.3's views: TOP MODEL PASS, every port group
       within 3.4 ps of sign-off; ``top_model_arc`` and ``top_model_pin``
       failed as expected. The models' clock-to-output arcs carry no derate,
       which the integration notes, section 12, state.

1.8 Review of release 1.3
-------------------------

Release 1.3 signed the three configurations off as open on the rate goal
alone. The scan swap and the layout stages added 42% of its instances and
36% of its cell area to the synthesized netlist, which no record accounted
for. The points raised against it are listed below, with the runs of
release 1.4 that cover them (``runs/r11_release14.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - P1
     - No record accounts by class for the 31,418 instances and 4,093.6 um2
       that the layout adds to the 72,092 synthesized cells of R10.
     - Medium
     - ``scripts/layout_account.py`` (``make account``, run by ``make
       signoff``) counts them by class, with masters, threshold voltages and
       the SLVT share by unit, and reconciles the count and the area with the
       layout. An added cell of no class and a count that does not reconcile
       fail it (``tests/cases/layout_account_bad``).
     - The account of R10, its ECO, R11 and its ECO in the record, section 2,
       reconciled exactly (R11: 72,092 synthesized cells plus 14,926 give the
       layout's 87,018). ``layout_account_class`` and
       ``layout_account_balance`` failed as expected in ``make check-bad``.
   * - P2
     - The fakeram's 50 ps input hold was met by padding: 5,969 hold cells at
       SRAM inputs in R10, whose SRAM clocks arrived after their leaves.
     - Medium
     - Each SRAM clock is planned to lead the registers of its leaf, heap
       SRAMs -15 ps and the others 50 ps at SS, from the setup slack into and
       out of each SRAM, through as many buffers as the registers pass. Fed
       through fewer, the reset tests on the routed netlist failed (trials T3
       to T7).
     - Account of R11: 1,144 hold cells at SRAM inputs against 5,969 (heap
       905, others 239). Reached leads in the floorplan notes, section 6.
       Reset tests of the top-level bench on the routed netlist pass
       (``make check-gate``). Setup into and out of each SRAM in sign-off:
       heap inputs 57 to 68 ps, others 162 to 474 ps, outputs 408 ps or more
       (record, section 7.3). Run W13: SIGNOFF OPEN ``gse``, 27 passed,
       goals only; gatesim passes.
   * - P3
     - The stock don't-use list kept the kit's hold cells out, hold repair
       padded with BUFx2 at a 20 ps margin from run R1, and scan chains stitched
       before the tree crossed leaves at 12,158 of 17,599 shifts: 19,339 hold
       cells, 8,687 of them on scan inputs.
     - Medium
     - RVT hold cells and buffers alone in hold repair, a don't-use list with
       a reason for every entry, a 15 ps margin from the flow-to-sign-off
       correlation of R10 and its ECO, chains ordered by clock leaf after the
       tree, and the scan enable and port budgets timed from the mean clock
       arrival on the repairs' own wires.
     - Account of R11: 5,063 hold cells (335.8 um2) against 19,339
       (1,547.7 um2), 1,325 on scan inputs against 8,687. Margin table in the
       floorplan notes, section 6, from the correlation in the record,
       section 3. Sign-off hold at FF: +12.5 ps in W13 and +13.3 ps in W13S (release
       1.3: +12.8 and +13.6), goals only open in both.
   * - P4
     - The placer's own buffering kept 7,855 buffers in R10, and the SLVT
       share rose from 10.6% to 15.2% without an analysis.
     - Medium
     - The placer changes no cell, the repairs after placement buffer and
       size on the finished placement, and the xp and x1p cells are free in
       the layout. The SLVT share is analysed by class and unit. Power
       recovery (trials T8, T9) changed no cell, and setup repair held to the
       cells of failing paths (T10) left the placement 302 ps short, so no
       SLVT was recovered.
     - Account of R11: setup and design-rule repair 548.0 um2 against 753.5,
       and the SLVT share by class and unit in the record, section 6
       (17.2%, 14,999 cells against 15,784). Trials T1 to T10 in the
       record, section 5.
   * - P5
     - The hand-off models' clock-to-output arcs carried no derate, so the top
       had to apply the block's 5% derates (run H1).
     - Medium
     - The view step measures each arc's derated and plain delays and each
       path's clock uncertainty in its own session, and a post-step
       (``scripts/model_derates.py``) puts them into every arc. The test top
       applies no derate or uncertainty of the block. A model without them,
       and three faulty post-step inputs, fail the check.
     - Run H2 on release 1.3's views: TOP MODEL PASS, every port group as in
       H1 to 0.1 ps, with the block's derates in the models and none at the
       top; ``top_model_writer``, ``model_derates_plain``, ``model_derates_through``
       and ``model_derates_unused``
       failed as expected. Run H3 on release 1.4's views:
       TOP MODEL PASS, every port group within 4.9 ps of W13S, the six bad
       cases failing as expected.

1.9 Review of release 1.4
-------------------------

Release 1.4 signed the three configurations off as open on the rate goal
alone. The points raised against it, and those that the runs of release
1.5's layout R12 found, are listed below, with the runs that cover them
(``runs/r12_window_count.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - Q1
     - ``WINDOW_CAND`` counted the first offer after a search's last
       non-void extraction when that offer was taken before the heap
       answered the extraction: with full lists and responses 1 cycle after
       each request, one offer too many a search, and a search with no
       window could count one offer and two cycles. The count depended on
       memory timing.
     - Medium
     - The controller keeps the running candidate and cycle counts of each
       extraction's issue cycle while the extraction is in flight (up to four,
       asserted in simulation) and takes them when its answer is non-void,
       so the window closes at the extraction's place in the command order
       (specification, section 8). Layout R12 is laid out again from the
       mended RTL.
     - ``make -C tb window`` (``tb/window_tb.sv``, in CI): six runs, graph
       ``window`` at response latencies 1 and 30, against the model's count
       of the offers of expansions ``2D`` to ``jlast - D``. All six failed
       before the change and pass after it. The locked bench's twelve runs
       and the twelve crowded-table runs pass. Runs W14, W15S and W16M: the
       whole sign-offs of R12, its ECO and patch B on it end SIGNOFF OPEN
       on the rate goal alone (record, sections 3 to 5).
   * - Q2
     - The README and specification gave the rate window's 383.2 M/s as the
       sustained rate, called the south pin order the router's without a
       cited definition, and gave a corrected plan of about 65,000 cells in
       place of the requirements' about 50,000.
     - Medium
     - The rate target lists the window figure, the sustained figure over
       the layer-0 time and the response port bound, and says that 400 M/s
       sustained exceeds what the response port carries at any N. The pin
       order is listed open (``own:pins:south_order``) until the router's
       interface definition is cited. The cell count is compared with 50,000
       (``make check-cells``) and its miss is listed (``own:cells:count``).
     - README targets table and State; specification sections 1, 8 and 9;
       interface specification section 7; ``signoff/pending``; ``signoff
       lock`` passes.
   * - Q3
     - The interface specification gave LIST_BASE_1 to 7 at ``0x024+4l``, and
       left open when the fetch counters count, how ENTRY_ID 0xFFFFFFFF is
       taken, when QUERIES_DONE and STATUS change while results leave, when
       ``qry_ready`` rises after a core reset and what LAYER0_CYCLES spans;
       the integration notes said that paths ending at an SRAM carry its
       10% derate.
     - Low
     - Each row or sentence states the block's behaviour, read from the RTL
       and the functional constraints: ``0x020+4l``; counted when queued,
       at most two ahead of the port; searched as a node; the points in
       time of QUERIES_DONE and STATUS; within 261 cycles; from the layer-0
       start to the last void extraction; the SRAMs' checks carry no derate.
     - Documents only; the register offsets agree with the locked bench's
       register runs, which pass.
   * - Q4
     - Patch B of the metal fix on R12's hand-off tapped a net of a sub-x1
       repair inverter (INVxp33) 35.9 um from the spare NAND2 that it fed;
       the net's slew rose to 392 ps at SS against 320 ps, and the fix's own
       timing run, sign-off's slack check alone, did not see it.
     - Medium
     - The map stage takes a tap farther than 10 um from a sub-x1 buffer or
       inverter to that cell's input net, through a spare INVx1 where it
       inverts; the fix's own timing run adds sign-off's electrical check
       (commit 15d3cf9).
     - Run W15M: the electrical check fails on the old map. Runs M11 and
       M12: five taps moved, patch B uses 28 spares on 61 nets, 0 other nets
       rerouted, proofs EQUIVALENT. Run W16M: patch B's whole sign-off, with
       the worst slew 286.5 ps (record, section 5).
   * - Q5
     - The hand-off SDC of both corners was written in the SS session, so
       its port budgets referred to the register nearest the mean clock
       arrival at SS, which arrives 4.7 ps later at FF than sign-off's FF
       register: the test top read 5.7 to 6.0 ps more input hold than
       sign-off (run H4).
     - Medium
     - Each corner's session writes its own SDC of each mode
       (``gse_func_ff.sdc``, ``gse_shift_ff.sdc``), and the test top takes
       each corner's (commit 9b91fe7).
     - Run H5: every hold row within 1.2 ps of sign-off; one setup row, the
       ``scan_`` inputs at SS, stays 5.1 ps below the block session, on the
       pessimistic side, and fails the check (record, section 7).

2. Status
=========

The state of each cover is kept, with the run that gave it, in the runs table
and in the README. Finding 2.5 and 3.2 leave the rate goal open. The findings of
section 1.4 have no cover, because the change that they concern was not built.
