# -----------------------------------------------------------------------------
# checks.mk : scan, reset and cell count checks
# -----------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
SYN_DIR       ?= build/syn
CHECKS_DIR    ?= build/checks
SCAN_NETLIST  ?= $(FLOW_DIR)/place.v
SCAN_REPORT   ?= $(FLOW_DIR)/reports/scan_chains.txt
CELL_NETLIST  ?= $(SYN_DIR)/gse.v
SLVT_NETLISTS ?= $(SCAN_NETLIST)
GATE_NETLIST  ?= $(FLOW_DIR)/final/gse.v

.PHONY: check-scan check-reset check-cells check-gate check-bad check-bad-gate heap-cells check-spares
.PHONY: check-clock-gates account
.PHONY: check-mutants check-mutants-equal check-mutants-killed check-mutants-proof check-bad-mutant
.PHONY: check-bad-mutant-proof check-arrival-mutants

# =============================================================================
# Checks on the design
# =============================================================================

check-scan:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --out $(CHECKS_DIR)/scan

check-reset:
	python3 scripts/reset_check.py --out $(CHECKS_DIR)/reset

# Every clock gate takes its test enable from scan_en and clocks registers.
check-clock-gates:
	python3 scripts/clock_gate_check.py --netlist $(SCAN_NETLIST) --table $(CHECKS_DIR)/clock_gates.txt

check-cells:
	python3 scripts/cell_count.py --netlist $(CELL_NETLIST) \
	    $(addprefix --slvt ,$(SLVT_NETLISTS)) --table $(CHECKS_DIR)/cell_count.txt

# Spare clusters of a layout. SPARE_START names the layout whose spares it
# keeps, and SPARE_USED the spares that a metal fix took.
SPARE_DEF   ?= $(FLOW_DIR)/final/gse.def
SPARE_AREA  ?= $(FLOW_DIR)/reports/floorplan_area.txt
SPARE_START ?=
SPARE_USED  ?=

check-spares:
	python3 scripts/spare_check.py --def $(SPARE_DEF) --area $(SPARE_AREA) \
	    $(if $(SPARE_START),--frozen $(SPARE_START)) $(if $(SPARE_USED),--used $(SPARE_USED))

# Cells and area that the layout and the ECO add to the synthesized netlist
ACCOUNT_DIR ?= build/account

account:
	@mkdir -p $(ACCOUNT_DIR)
	python3 scripts/layout_account.py --netlist $(SYN_DIR)/gse.v --scan-def $(FLOW_DIR)/floorplan.def \
	    --def $(FLOW_DIR)/final/gse.def --eco-def $(ECO_FINAL)/gse.def --banned $(BANNED_LIST) \
	    --rst $(ACCOUNT_DIR)/account.rst --json $(ACCOUNT_DIR)/account.json > $(ACCOUNT_DIR)/account.txt; \
	    status=$$?; cat $(ACCOUNT_DIR)/account.txt; exit $$status

# The reset tests of the top-level bench on the routed netlist, from random
# starts
check-gate:
	python3 scripts/gate_random.py --netlist $(GATE_NETLIST) --out $(CHECKS_DIR)/gate_random

# Heap cells by function, then the heap cells of each copy of the RTL with one
# kind of forwarding removed
HEAP_VARIANTS ?= $(sort $(wildcard tests/cases/heap_variants/*.patch))

heap-cells: $(SYNTH_NETLIST)
	python3 scripts/heap_cells.py --netlist $(SYNTH_NETLIST) --table $(CHECKS_DIR)/heap_cells.txt
	@for patch in $(HEAP_VARIANTS); do \
	    copy=$(CHECKS_DIR)/heap_variants/$$(basename $$patch .patch); \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && \
	    patch -s -p1 -d $$copy < $$patch && \
	    $(MAKE) --no-print-directory synth SYN_DIR=$$copy/syn RTL_FILES="$(addprefix $$copy/,$(RTL_FILES))" && \
	    python3 scripts/cell_count.py --netlist $$copy/syn/gse.v --table $$copy/cell_count.txt \
	        | grep -E '^u_heap ' | sed "s|^|$$(basename $$patch .patch): |" || exit 1; \
	done

# =============================================================================
# Mutants that the top-level testbench leaves alive
# =============================================================================

MUTANTS_DIR ?= $(CHECKS_DIR)/mutants
MUTANT_ENV  := tests/cases/mutants/gse_env.sv
LIST_ENV    := tests/cases/mutants/nbr_list_env.sv

check-mutants: check-mutants-proof check-mutants-killed

# Each mutant must be proved equal to the RTL while the responses keep the
# interface's rule. Mutant 97 acts only in a core reset, which reaches the
# controller too, so it is proved on the engine, and mutant 101 on its unit.
check-mutants-equal:
	@mkdir -p $(MUTANTS_DIR)
	$(MUTANT_EQUAL_RUN) tests/cases/mutants/m097.patch $(MUTANT_ENV) $(MUTANTS_DIR) \
	    > $(MUTANTS_DIR).m097.log 2>&1; cat $(MUTANTS_DIR).m097.log
	$(MUTANT_EQUAL_RUN) tests/cases/mutants/m101.patch $(LIST_ENV) $(MUTANTS_DIR) \
	    > $(MUTANTS_DIR).m101.log 2>&1; cat $(MUTANTS_DIR).m101.log
	@grep -q "^PROVED m097" $(MUTANTS_DIR).m097.log && grep -q "^PROVED m101" $(MUTANTS_DIR).m101.log

# Mutant 101 only drops a term of slot_release that the unchanged list unit
# never needs, which the guard proof shows under the list response rule. The
# survivors of the draw with seed 2 are proved the same way on their units,
# and mutant 109 of that draw by the next state of the heap.
MUTANT_GUARDS ?= list:m101 query:seed2_m015 distance:seed2_m021_m023 results:seed2_m029

check-mutants-proof:
	@mkdir -p $(MUTANTS_DIR)
	@status=0; for pair in $(MUTANT_GUARDS); do \
	    guard=$${pair%%:*}; name=$${pair#*:}; log=$(MUTANTS_DIR).$${name}_guard.log; \
	    scripts/mutant_guard.sh $$guard $$name $(MUTANTS_DIR)/proof > $$log 2>&1; \
	    cat $$log; grep -q "^PROVED $$name" $$log || status=1; \
	done; exit $$status
	scripts/mutant_next_state.sh seed2_m109 tests/cases/mutants/seed2_m109.patch gse_heap \
	    $(MUTANTS_DIR)/next_state step carry_below_parent carry_equal_parent \
	    > $(MUTANTS_DIR).seed2_m109_next_state.log 2>&1; \
	    cat $(MUTANTS_DIR).seed2_m109_next_state.log
	@grep -q "^PROVED seed2_m109" $(MUTANTS_DIR).seed2_m109_next_state.log

# The unit bench of the staging and distance units must fail on mutant 11,
# that of the list and fetch units on mutant 97, and that of the result list
# on mutant 28 of the draw with seed 2.
check-mutants-killed:
	@rm -rf $(MUTANTS_DIR)/m011 && mkdir -p $(MUTANTS_DIR)/m011
	@cp -r rtl tb tools $(MUTANTS_DIR)/m011/
	patch -s -p1 -d $(MUTANTS_DIR)/m011 < tests/cases/mutants/m011.patch
	$(call expect_failure,m011, \
	    ( $(MAKE) --no-print-directory -f $(MUTANTS_DIR)/m011/tb/units/Makefile two-state-staging_distance; \
	    status=$$?; cat $(MUTANTS_DIR)/m011/build/units/staging_distance/two_state.log; exit $$status ), \
	    "feed_ready 1 with 7 tokens held")
	@rm -rf $(MUTANTS_DIR)/m097 && mkdir -p $(MUTANTS_DIR)/m097
	@cp -r rtl tb tools $(MUTANTS_DIR)/m097/
	patch -s -p1 -d $(MUTANTS_DIR)/m097 < tests/cases/mutants/m097.patch
	$(call expect_failure,m097, \
	    ( $(MAKE) --no-print-directory -f $(MUTANTS_DIR)/m097/tb/units/Makefile two-state-list_fetch; \
	    status=$$?; cat $(MUTANTS_DIR)/m097/build/units/list_fetch/two_state.log; exit $$status ), \
	    "a ready is not 0 during reset")
	@rm -rf $(MUTANTS_DIR)/seed2_m028 && mkdir -p $(MUTANTS_DIR)/seed2_m028
	@cp -r rtl tb tools $(MUTANTS_DIR)/seed2_m028/
	patch -s -p1 -d $(MUTANTS_DIR)/seed2_m028 < tests/cases/mutants/seed2_m028.patch
	$(call expect_failure,seed2_m028, \
	    ( $(MAKE) --no-print-directory -f $(MUTANTS_DIR)/seed2_m028/tb/units/Makefile.c1 two-state-results; \
	    status=$$?; cat $(MUTANTS_DIR)/seed2_m028/build/units_c1/results/two_state.log; exit $$status ), \
	    "ERROR output_done with no output started")

# =============================================================================
# Front-end mutants that the crowded-table runs must kill
# =============================================================================

ARRIVAL_MUTANTS_DIR ?= $(CHECKS_DIR)/arrival_mutants

# Each mutant with the run that must fail on it at seed 1
ARRIVAL_KILLS ?= evicted_hit:arrival_early evicted_next:arrival_inorder \
                 pending_forward:arrival_inorder last_forward:arrival_spread \
                 bank_conflict:arrival_inorder beat_order:arrival_spread \
                 unarrived_read:arrival_spread hold_overrun:arrival_inorder \
                 reset_arrived:arrival_reset

# A run that ends with neither verdict, or a copy that does not build, fails
# the target, because neither shows that the run can catch the mutant.
check-arrival-mutants:
	@status=0; for pair in $(ARRIVAL_KILLS); do \
	    mutant=$${pair%%:*}; run=$${pair#*:}; copy=$(ARRIVAL_MUTANTS_DIR)/$$mutant; \
	    rm -rf $$copy && mkdir -p $$copy && cp -r rtl tb tools design.json $$copy/ && \
	    patch -s -p1 -d $$copy < tests/cases/arrival_mutants/$$mutant.patch || exit 1; \
	    $(MAKE) --no-print-directory -f $$copy/tb/Makefile build THREADS=4 > $$copy/build.log 2>&1 || \
	        { echo "$$mutant: the copy did not build"; tail -n 5 $$copy/build.log; exit 1; }; \
	    $(MAKE) --no-print-directory -f $$copy/tb/Makefile run-$$run \
	        PLUSARGS=+cases=$(abspath tests/cases) > $$copy/run.log 2>&1; \
	    log=$$copy/build/tb/$$run.log; \
	    if grep -q "^BENCH PASS" $$log; then \
	        echo "$$mutant: survived $$run"; status=1; \
	    elif grep -q -E "^BENCH FAIL|Assertion failed" $$log; then \
	        echo "$$mutant: killed by $$run: $$(grep -m 1 -E '^ERROR|Assertion failed' $$log | cut -c 1-140)"; \
	    else \
	        echo "$$mutant: $$run ended with no verdict"; status=1; \
	    fi; \
	done; exit $$status

# =============================================================================
# Bad inputs
# =============================================================================

# Each check must fail on its bad input, and with the miss that was planted.
# $(1) name, $(2) command, $(3) lines that the log must hold
define expect_failure
	@mkdir -p $(CHECKS_DIR)/bad
	@if $(2) > $(CHECKS_DIR)/bad/$(1).log 2>&1; then \
	    echo "$(1): passed a bad input"; exit 1; fi
	@for line in $(3); do \
	    grep -qF -- "$$line" $(CHECKS_DIR)/bad/$(1).log || \
	    { echo "$(1): no '$$line' in $(CHECKS_DIR)/bad/$(1).log"; exit 1; }; done
	@echo "$(1): failed as expected"
endef

check-bad:
	$(call expect_failure,spare_check, \
	    python3 scripts/spare_check.py --def tests/cases/spares_bad/layout.def \
	    --area tests/cases/spares_bad/floorplan_area.txt --frozen tests/cases/spares_bad/start.def, \
	    "off the plan: XOR2x1_ASAP7_75t_L 0 of 1" "first spare_c01_nand2x1_1/Y on n1" \
	    "worst 202.5 um" "median 157.9 um" "first spare_c00_nand2x1_1" "SPARE CHECK FAIL: 5 failed")
	$(call expect_failure,scan_shift, \
	    python3 scripts/scan_shift.py --netlist tests/cases/scan_bad/gse.v \
	    --report tests/cases/scan_bad/scan_chains.txt --out $(CHECKS_DIR)/bad/scan, \
	    "MISS chain 5: 24 of 66 bits wrong" "MISS chain 7: report says length 3" \
	    "MISS chain lengths 2 to 3 differ" "MISS chain 23 ends on the synchronizer stage")
	$(call expect_failure,reset_check, \
	    python3 scripts/reset_check.py --patch tests/cases/reset_bad/lost_result_reset.patch \
	    --out $(CHECKS_DIR)/bad/reset, \
	    "samples with an unknown control output")
	$(call expect_failure,cell_count_slvt, \
	    python3 scripts/cell_count.py --netlist tests/cases/cells_bad/slvt_heavy.v \
	    --table $(CHECKS_DIR)/bad/cell_count.txt, \
	    "MISS SLVT share 30.0%")
	$(call expect_failure,cell_count_unparsed, \
	    python3 scripts/cell_count.py --netlist tests/cases/cells_bad/unparsed.v \
	    --table $(CHECKS_DIR)/bad/cell_count.txt, \
	    "cannot parse 'XOR2x2_ASAP7_75t_R _004_")
	$(call expect_failure,clock_gate_check, \
	    python3 scripts/clock_gate_check.py --netlist tests/cases/clock_gate_bad/gse.v, \
	    "MISS gate_tied: test enable from tied" "MISS gate_inverted: test enable from scan_en inverted" \
	    "MISS gate_unused: clocks no register" "CLOCK GATE CHECK FAIL: 3 misses")
	$(call expect_failure,m1_wires, \
	    python3 scripts/m1_wires.py tests/cases/m1_wires_bad/gse.def, \
	    "_007354_: wire NEW M1 ( 246321 98397 ) ( * 98433 )" "M1 WIRES FAIL: 1 of 3 nets draw on M1")
	$(call expect_failure,path_breakdown, \
	    python3 scripts/path_breakdown.py tests/cases/path_breakdown_bad/report.txt, \
	    "PATH BREAKDOWN FAIL:" "no slack in the report")
	$(call expect_failure,congestion_image, \
	    python3 scripts/congestion_image.py tests/cases/congestion_bad/gse.def \
	    tests/cases/congestion_bad/gse.guide $(CHECKS_DIR)/bad/congestion_bad.png, \
	    "CONGESTION IMAGE FAIL: tests/cases/congestion_bad/gse.guide line 13: cannot parse")
	$(call expect_failure,layout_account_class, \
	    python3 scripts/layout_account.py --netlist tests/cases/layout_account_bad/gse.v \
	    --scan-def tests/cases/layout_account_bad/floorplan.def \
	    --def tests/cases/layout_account_bad/unclassified.def, \
	    "MISS added instance patch_buf7 (BUFx2_ASAP7_75t_R) fits no class" "LAYOUT ACCOUNT FAIL")
	$(call expect_failure,layout_account_balance, \
	    python3 scripts/layout_account.py --netlist tests/cases/layout_account_bad/gse.v \
	    --scan-def tests/cases/layout_account_bad/floorplan.def \
	    --def tests/cases/layout_account_bad/unreconciled.def, \
	    "cells DIFFER by -1" "area DIFFERS by -0.07 um2" "LAYOUT ACCOUNT FAIL")

# A mutant that changes the outputs must fail its proof.
check-bad-mutant:
	$(call expect_failure,mutant_equal, \
	    $(MUTANT_EQUAL_RUN) tests/cases/mutants/bad_single_limit.patch $(LIST_ENV) $(MUTANTS_DIR), \
	    "MISS bad_single_limit: not equivalent")

# Each guard and the next-state proof must fail on a planted fault: a list
# unit that finishes a list one word early, a query load that reads the slot
# after the head, a feed that marks beat 0 as beat 1, an output_done at the
# offer of the last result, and a heap that inserts against the wrong key.
check-bad-mutant-proof:
	$(call expect_failure,mutant_guard, \
	    scripts/mutant_guard.sh list bad_early_finish $(MUTANTS_DIR)/proof \
	    tests/cases/mutants/bad_early_finish.patch, \
	    "MISS bad_early_finish: the guard fails in cycle")
	$(call expect_failure,query_guard, \
	    scripts/mutant_guard.sh query bad_query_address $(MUTANTS_DIR)/proof \
	    tests/cases/mutants/bad_query_address.patch, \
	    "MISS bad_query_address: the guard fails in cycle")
	$(call expect_failure,distance_guard, \
	    scripts/mutant_guard.sh distance bad_feed_beat $(MUTANTS_DIR)/proof \
	    tests/cases/mutants/bad_feed_beat.patch, \
	    "MISS bad_feed_beat: the guard fails in cycle")
	$(call expect_failure,results_guard, \
	    scripts/mutant_guard.sh results bad_early_done $(MUTANTS_DIR)/proof \
	    tests/cases/mutants/bad_early_done.patch, \
	    "MISS bad_early_done: an invariant of the guard fails in cycle")
	$(call expect_failure,mutant_next_state, \
	    scripts/mutant_next_state.sh bad_upper_lane tests/cases/mutants/bad_upper_lane.patch gse_heap \
	    $(MUTANTS_DIR)/next_state step carry_below_parent carry_equal_parent, \
	    "MISS bad_upper_lane:")

# The gate-level bad case needs the routed netlist, so it runs in sign-off.
check-bad-gate:
	$(call expect_failure,gate_random, \
	    python3 scripts/gate_random.py --netlist $(GATE_NETLIST) \
	    --mutation tests/cases/gate_bad/mutation.txt --out $(CHECKS_DIR)/bad/gate_random, \
	    "MISS core_reset seed 1: BENCH FAIL" "core port open in core reset")
