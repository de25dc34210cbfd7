.. ============================================================================
.. s2_mutants_seed2.rst : mutants check with seed 2
.. ============================================================================

=============================================
Run Record: U1 to U4, Mutants with Seed 2
=============================================

1. Runs
=======

The mutants check of sign-off was run on the RTL of release 1.2, which is
the RTL of commit ``442c67f``, from a checkout of ``44fa8af``. The check needs
only the sources, so nothing was built for it. The runs are listed below.

====  ==============================================================  ======================  ===============
Run   Command                                                         Result                  Time
====  ==============================================================  ======================  ===============
U1    ``signoff run signoff/gse.toml --only mutants --seed 2 -j 4``   FAIL, all 25 of 30      652 s
U2    ``signoff run signoff/gse.toml --only mutants -j 3``            PASS, all 29 of 30      690 s
U3    U1 again with ``-j 2``, after the changes below                 FAIL, all 25 of 30      1,128 s
U4    ``make check-mutants-killed``, ``make check-mutants-proof``     exit 0, each as meant   29, 940, 648 s
      and ``make check-bad-mutant-proof``
====  ==============================================================  ======================  ===============

U3 gave every mutant the verdict of U1. The last two targets of U4 ran side
by side, beside the lead's jobs on the same machine.

U1 reported the six survivors below.

::

    FAIL  mutants      1 of 2 items passed, 652 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            note: survivor 15 (all): rtl/gse_sram_64x256.sv:13: u_query.u_ram.write stuck at 1 at pin we_in of u_query.u_ram.u_macro
            note: survivor 21 (all): u_staging.feed_valid stuck at 1 in 'memwr_v2', in the logic of u_distance.stage_valid
            note: survivor 23 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_distance.entry_done
            note: survivor 28 (all): rtl/gse_results.sv:148: 'start_request && !offer_q_valid && !compare_valid' inverted [...], in the logic of u_results.output_done
            note: survivor 29 (all): rtl/gse_results.sv:150: u_results.entry_valid[0] stuck at 1 [...], in the logic of u_results.out_index
            note: survivor 109 (control): rtl/gse_heap.sv:90: bit 0 of a constant inverted in '2'd1: lane = word[111:56];', in the logic of u_heap.step

2. Diagnosis
============

Each survivor was read in the mutated netlist of U1 and written as a patch
of the RTL. None of them changes a port of the engine. Mutant 15 writes the
registered query beat into the buffer word that a load reads, which the SRAM
model reads out before the write and which is written again before its next
read. Mutants 21 and 23 change stage flags and a reset value of the distance
unit's result buffer that are overwritten before they are used. Mutant 28
pulses ``output_done`` while the result list is empty, and the controller
reads that signal only in its output state, where the list always holds the
entry node's key. Mutant 29 sets an
index that is read only while a result beat waits. Mutant 109 changes a key
at age 3 of the heap that only an insertion selects and that no insertion
reads. The twelve runs therefore cannot catch them. Sign-off's own proof of
each ran under a limit of 20 s of processor time and its analysis for the
rule of RAM pins under 38 s, and every one of these logs ends with no
verdict.

3. Fix
======

The RTL and the draw are unchanged. Mutant 28 is killed at the port of the
result list, where ``output_done`` pulses with no output started. The unit
bench of the result list already failed on it (23 errors, searches ending
with results missing). It now checks every ``output_done`` against the output
that ``start_output`` opened, and stops on the mutant in the first cycles
after reset. The other five are proved equal to the RTL. Mutants 15, 21, 23
and 29 are proved by guards on their units, as mutant 101 was, and mutant 109
by a proof that the heap has the RTL's next state in every state. The proofs,
their rules and their bad inputs are described in the verification plan
(Anahuac-GSE Verification Plan, section 8.6).

The equivalence tool was tried on mutant 109 first. It ended NOT-EQUIVALENT
at the write enable of the level-5 SRAM in frame 201, and ended the same way
on a copy of the heap that differed only in a comment, so that route was left.

4. Figures
==========

The counts before and after are listed below. Sign-off counts only the
top-level testbench and its own proofs, so its figures do not move. The
project's count adds the unit-bench kill and the proofs of this record.

==================================  ============  ============  ====================
Figure                              U1, before    U3, after     Project's count
==================================  ============  ============  ====================
All modules, caught of 30           25            25            26, and 4 proved
All modules, sign-off percent       83.3%         83.3%         n/a
Control logic, caught of 20         19            19            19, and 1 proved
==================================  ============  ============  ====================

U2, the default draw on the same sources, passed its bars with 29 of 30 over
all modules (96.7%, bar 85%) and 18 of 20 in control logic (90%, bar 70%).
Its survivors were mutants 11, 97 and 101, which the verification plan
settles (Anahuac-GSE Verification Plan, section 8).

The project's own targets in U4 ended as listed below.

::

    m011: failed as expected
    m097: failed as expected
    seed2_m028: failed as expected
    PROVED m101: the list guard holds in every cycle after a reset, k-induction depth 2, 406 s
    PROVED seed2_m015: the query guard holds in every cycle after a reset, k-induction depth 2, 2 s
    PROVED seed2_m021_m023: the distance guard holds in every cycle after a reset, k-induction depth 8, 1 s
    PROVED seed2_m029: the results guard holds in every cycle after a reset, k-induction depth 4, 1 s
    PROVED seed2_m109: all 10079 pairs of gse_heap equal, every register and output has the RTL's next state, 529 s
    mutant_guard: failed as expected
    query_guard: failed as expected
    distance_guard: failed as expected
    results_guard: failed as expected
    mutant_next_state: failed as expected

5. Open Points
==============

* The check with seed 2 still fails in sign-off (all modules 83.3% against
  85%). No test of the top-level bench can catch the five survivors there,
  because they change no port. The draw is not the release draw, and no row
  of ``signoff/pending`` can hold it, since the default draw passes.
* The distance guard does not cover the clock gates of the arrays, which
  mutant 21 keeps open. That step is argued in the verification plan.
* The query guard rests on the SRAM model of the testbench, which reads the
  old word in a write cycle. The kit gives no model of that case.
* The equivalence tool reports the unchanged heap unequal to its own
  synthesis from reset with free inputs. The cause was not found.
* A larger ``patience``, which would give sign-off's own proofs more time,
  was not tried.
