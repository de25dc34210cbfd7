# -----------------------------------------------------------------------------
# eco.mk : kit-update ECO on the frozen layout
# -----------------------------------------------------------------------------

# =============================================================================
# ECO stages
# =============================================================================

ECO_KIT_DIR ?= build/eco/kit
BANNED_LIST ?= $(ECO_KIT_DIR)/banned_cells.txt
FROZEN_DIR  ?= $(FLOW_DIR)
ECO_DIR     := build/eco
ECO_FINAL   := $(ECO_DIR)/final
ECO_COMMON  := eco/lib.tcl $(FLOW_COMMON) $(ECO_HOOKS)

# Read when a recipe runs, after the kit update has been made
ECO_KIT_FILES = $(BANNED_LIST) $(sort $(wildcard $(ECO_KIT_DIR)/setRC.tcl $(ECO_KIT_DIR)/rcx_patterns.rules \
    $(ECO_KIT_DIR)/lib/*))

ECO_ENV := env FLOW_DIR=$(ECO_DIR) FROZEN_DIR=$(FROZEN_DIR) ECO_KIT_DIR=$(ECO_KIT_DIR) FLOW_HOOKS=$(ECO_HOOKS)

.PHONY: eco eco-replace eco-repair eco-route eco-finish eco-baseline eco-changes check-eco \
    check-bad-eco-changes eco-equivalence eco-signoff-quick

eco: eco-finish eco-changes check-eco eco-equivalence check-bad-eco-changes

eco-replace: $(ECO_DIR)/replace.odb
eco-repair: $(ECO_DIR)/repair.odb
eco-route: $(ECO_DIR)/route.odb
eco-finish: $(ECO_FINAL)/gse.gds $(ECO_FINAL)/gse_ss.lib $(ECO_FINAL)/gse_ff.lib

$(ECO_DIR)/replace.sha: $(FROZEN_DIR)/route.odb $(BANNED_LIST) FORCE
	@$(HASH) $@ $(FROZEN_DIR)/route.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(ECO_COMMON) eco/replace.tcl \
	    THREADS=$(THREADS)

$(ECO_DIR)/replace.odb: $(ECO_DIR)/replace.sha
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/replace.tcl,$(ECO_DIR)/replace.log)

$(ECO_DIR)/repair.sha: $(ECO_DIR)/replace.odb FORCE
	@$(HASH) $@ $(ECO_DIR)/replace.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(ECO_COMMON) eco/repair.tcl \
	    THREADS=$(THREADS)

$(ECO_DIR)/repair.odb: $(ECO_DIR)/repair.sha
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/repair.tcl,$(ECO_DIR)/repair.log)

$(ECO_DIR)/route.sha: $(ECO_DIR)/repair.odb FORCE
	@$(HASH) $@ $(ECO_DIR)/repair.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(ECO_COMMON) eco/route.tcl \
	    THREADS=$(THREADS)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sha
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/route.tcl,$(ECO_DIR)/route.log)

# =============================================================================
# Hand-off views
# =============================================================================

$(ECO_FINAL)/gse_views.sdc: $(SDC_FUNC)
	@mkdir -p $(ECO_FINAL)
	grep -v set_driving_cell $(SDC_FUNC) > $@

$(ECO_FINAL)/gse_%.lib: $(ECO_DIR)/route.odb $(ECO_FINAL)/gse_views.sdc eco/finish.tcl
	$(call run_logged,$(ECO_ENV) CORNER=$* SDC_VIEWS=$(ECO_FINAL)/gse_views.sdc $(PNR_RUN) eco/finish.tcl,$(ECO_FINAL)/finish_$*.log)

$(ECO_FINAL)/gse.def: $(ECO_FINAL)/gse_ss.lib

$(ECO_FINAL)/gse.gds: $(ECO_FINAL)/gse_ss.lib scripts/klayout_tech.py
	python3 scripts/klayout_tech.py $(PLATFORM_DIR) $(ECO_FINAL)/gse.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gse \
	    -rd in_def=$(ECO_FINAL)/gse.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO_FINAL)/gse.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(ECO_FINAL)/gds.log)

# =============================================================================
# Timing of the frozen layout under the update
# =============================================================================

eco-baseline: $(FROZEN_DIR)/route.odb $(BANNED_LIST)
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/baseline.tcl,$(ECO_DIR)/baseline.log)
	@paste $(ECO_DIR)/reports/baseline_frozen.summary $(ECO_DIR)/reports/baseline_scaled.summary

# =============================================================================
# Changed instances and layout checks
# =============================================================================

eco-changes: $(ECO_FINAL)/gse.def $(FROZEN_DIR)/final/gse.def
	python3 scripts/eco_changes.py --frozen $(FROZEN_DIR)/final/gse.def --eco $(ECO_FINAL)/gse.def \
	    --banned $(BANNED_LIST) --replaced $(ECO_DIR)/replaced.txt --list $(ECO_FINAL)/changed_instances.txt

check-eco: $(ECO_FINAL)/gse.def $(FROZEN_DIR)/final/gse.def
	python3 scripts/check_layout.py --def $(ECO_FINAL)/gse.def --frozen $(FROZEN_DIR)/final/gse.def \
	    --area $(FROZEN_DIR)/reports/floorplan_area.txt --south-pins $(FROZEN_DIR)/south_pins.tcl

# The ECO's netlist against the RTL, as the placed netlist is proved
eco-equivalence: $(ECO_FINAL)/gse.def $(SYNTH_NETLIST)
	$(call run_logged,env EQUIV_DIR=$(ECO_DIR)/equivalence $(EQUIV_RUN) $(ECO_FINAL)/gse.v,$(ECO_DIR)/equivalence/equivalence.log)

eco-signoff-quick: kit-views $(ECO_FINAL)/gse.gds $(FROZEN_DIR)/final/gse.def
	signoff run signoff/gse_eco.toml --only slack,electrical,frozen -j 4 -D frozen=$(FROZEN_DIR)/final \
	    --out build/signoff/eco_quick

# The change count and the layout check must reject the ECO's bad inputs.
check-bad-eco-changes:
	$(call expect_failure,eco_changes, \
	    python3 scripts/eco_changes.py --frozen tests/cases/eco_changes_bad/frozen.def \
	    --eco tests/cases/eco_changes_bad/eco.def --banned tests/cases/eco_changes_bad/banned_cells.txt \
	    --replaced tests/cases/eco_changes_bad/replaced.txt, \
	    "MISS 1 tap cells differ from the frozen layout" "MISS 1 banned instances left in the ECO layout" \
	    "MISS 3 of 21 logic cells (14.29%) changed beyond the banned cells' replacements")
	$(call expect_failure,layout_frozen, \
	    python3 scripts/check_layout.py --def tests/cases/layout_bad/placed.def \
	    --area tests/cases/layout_bad/floorplan_area.txt --south-pins tests/cases/layout_bad/south_pins.tcl \
	    --frozen tests/cases/layout_bad/frozen.def, \
	    "FAIL  12 of 14 SRAMs at their frozen places and orientations")
