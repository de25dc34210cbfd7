# -----------------------------------------------------------------------------
# eco.mk : kit update views and their checks
# -----------------------------------------------------------------------------

ECO_KIT_DIR    ?= build/eco/kit
FROZEN_DEF     ?= $(FINAL_DIR)/gse.def
BANNED_DESIGN  ?=
KIT_NLDM       ?= $(PLATFORM_DIR)/lib/NLDM
ECO_MACRO_LIBS := $(addprefix $(KIT_NLDM)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)
BANNED_LIST    := $(ECO_KIT_DIR)/banned_cells.txt
KIT_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_LAYER_RC   := $(PLATFORM_DIR)/setRC.tcl
KIT_VIEWS      := $(wildcard $(KIT_NLDM)/asap7sc7p5t_*VT_*_nldm_2*.lib*) $(ECO_MACRO_LIBS) \
                  $(KIT_RULES) $(KIT_LAYER_RC)

.PHONY: kit-update check-banned check-rc check-bad-eco

# =============================================================================
# Kit update
# =============================================================================

kit-update: $(BANNED_LIST)

$(ECO_KIT_DIR)/kit.sha: FORCE
	@mkdir -p $(ECO_KIT_DIR)
	@$(HASH) $@ eco/kit_update.py scripts/strip_macro_power.py $(KIT_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR)

$(BANNED_LIST): $(ECO_KIT_DIR)/kit.sha
	$(call run_logged,python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT_DIR),$(ECO_KIT_DIR)/kit_update.log)
	python3 scripts/strip_macro_power.py $(ECO_KIT_DIR) $(ECO_MACRO_LIBS)

# =============================================================================
# Checks
# =============================================================================

# BANNED_DESIGN names the DEF or netlist to check, such as the ECO's own.
check-banned: $(BANNED_LIST)
	@test -n "$(BANNED_DESIGN)" || { echo "check-banned: set BANNED_DESIGN"; exit 1; }
	python3 scripts/banned_count.py --banned $(BANNED_LIST) $(BANNED_DESIGN) \
	    --table $(ECO_KIT_DIR)/banned_count.txt

check-rc: $(BANNED_LIST)
	python3 scripts/rc_check.py --kit-rules $(KIT_RULES) --rules $(ECO_KIT_DIR)/rcx_patterns.rules \
	    --kit-rc $(KIT_LAYER_RC) --rc $(ECO_KIT_DIR)/setRC.tcl

# The frozen layout keeps its banned cells, so its DEF is a bad input too.
check-bad-eco: $(BANNED_LIST)
	$(call expect_failure,banned_case, \
	    python3 scripts/banned_count.py --banned $(BANNED_LIST) tests/cases/banned_bad/gse.v, \
	    "AOI211x1_ASAP7_75t_R                       1" "INVx1_ASAP7_75t_SL                         1" \
	    "MISS 2 banned instances of 2 masters")
	$(call expect_failure,banned_frozen, \
	    python3 scripts/banned_count.py --banned $(BANNED_LIST) $(FROZEN_DEF), \
	    "banned instances of")
	$(call expect_failure,rc_unscaled_rules, \
	    python3 scripts/rc_check.py --kit-rules $(KIT_RULES) --rules $(KIT_RULES) \
	    --kit-rc $(KIT_LAYER_RC) --rc $(ECO_KIT_DIR)/setRC.tcl, \
	    "MISS rules line 77: M1 OVER capacitance 9.49676e-05" "wanted 0.00010446436")
	$(call expect_failure,rc_unscaled_layer_rc, \
	    python3 scripts/rc_check.py --kit-rules $(KIT_RULES) --rules $(ECO_KIT_DIR)/rcx_patterns.rules \
	    --kit-rc $(KIT_LAYER_RC) --rc $(KIT_LAYER_RC), \
	    "MISS layer RC: set_layer_rc -layer M2 capacitance 1.84542E-01" "wanted 0.2029962")

# =============================================================================
# Margin of the frozen layout
# =============================================================================

# The frozen layout is extracted and timed by sign-off, once with the kit's
# rules and once with the updated ones, and both sets of parasitics are then
# timed alike for the totals and failing endpoints.
FROZEN_LAYOUT ?= $(FINAL_DIR)
MARGIN_DIR    ?= build/eco/margin
MARGIN_JOBS   ?= 3

.PHONY: kit-margin

# $(1) kit or update, the rules that made the parasitics
margin_env = MARGIN_OUT=$(MARGIN_DIR)/$(1) FLOW_DIR=$(MARGIN_DIR)/$(1) THREADS=$(MARGIN_JOBS) \
    MARGIN_DEF=$(FROZEN_LAYOUT)/gse.def \
    MARGIN_SPEF_SS=$(MARGIN_DIR)/signoff_$(1)/parasitics/SS.spef \
    MARGIN_SPEF_FF=$(MARGIN_DIR)/signoff_$(1)/parasitics/FF.spef

kit-margin: kit-views $(BANNED_LIST)
	signoff run signoff/gse.toml --only slack -j $(MARGIN_JOBS) -D layout=$(FROZEN_LAYOUT) \
	    --out $(MARGIN_DIR)/signoff_kit
	signoff run signoff/gse_kit_rc.toml --only slack -j $(MARGIN_JOBS) -D layout=$(FROZEN_LAYOUT) \
	    --out $(MARGIN_DIR)/signoff_update
	$(call run_logged,env $(call margin_env,kit) $(PNR_RUN) eco/margin.tcl,$(MARGIN_DIR)/kit/margin.log)
	$(call run_logged,env $(call margin_env,update) $(PNR_RUN) eco/margin.tcl,$(MARGIN_DIR)/update/margin.log)
	paste $(MARGIN_DIR)/kit/summary.txt $(MARGIN_DIR)/update/summary.txt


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

.PHONY: eco eco-synth eco-replace eco-repair eco-route eco-finish eco-baseline eco-changes check-eco \
    check-bad-eco-changes eco-equivalence eco-signoff-quick

eco: eco-finish eco-synth eco-changes check-eco eco-equivalence check-bad-eco-changes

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
	@$(HASH) $@ $(ECO_DIR)/replace.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(ECO_COMMON) eco/repair.tcl eco/reroute_nets.txt \
	    THREADS=$(THREADS)

$(ECO_DIR)/repair.odb: $(ECO_DIR)/repair.sha
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/repair.tcl,$(ECO_DIR)/repair.log)

$(ECO_DIR)/route.sha: $(ECO_DIR)/repair.odb FORCE
	@$(HASH) $@ $(ECO_DIR)/repair.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(ECO_COMMON) eco/route.tcl \
	    THREADS=$(THREADS)

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sha
	$(call run_logged,$(ECO_ENV) $(PNR_RUN) eco/route.tcl,$(ECO_DIR)/route.log)

# =============================================================================
# Reference synthesis
# =============================================================================

# The RTL synthesized with the updated views is the reference netlist of the
# ECO's sign-off, independent of the layout.
ECO_SYN_DIR := $(ECO_DIR)/syn

eco-synth: $(ECO_SYN_DIR)/gse.v

$(ECO_SYN_DIR)/synth.sha: $(BANNED_LIST) FORCE
	@$(HASH) $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk $(ECO_KIT_FILES) \
	    THREADS=$(THREADS) "SYNTH_VTS=$(SYNTH_VTS)"

$(ECO_SYN_DIR)/gse.v: $(ECO_SYN_DIR)/synth.sha
	$(call run_logged,env SYNTH_DIR=$(ECO_SYN_DIR) SYNTH_LIB_DIR=$(ECO_KIT_DIR)/lib $(SYNTH_RUN),$(ECO_SYN_DIR)/synth.log)

# =============================================================================
# Hand-off views
# =============================================================================

$(ECO_FINAL)/gse_views.sdc: $(SDC_FUNC)
	@mkdir -p $(ECO_FINAL)
	grep -v set_driving_cell $(SDC_FUNC) > $@

$(ECO_FINAL)/gse_%.lib: $(ECO_DIR)/route.odb $(ECO_FINAL)/gse_views.sdc eco/finish.tcl \
                         scripts/model_derates.tcl scripts/model_derates.py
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
	python3 scripts/check_layout.py --def $(ECO_FINAL)/gse.def --frozen $(FROZEN_DIR)/final/gse.def --pending signoff/pending \
	    --area $(FROZEN_DIR)/reports/floorplan_area.txt --south-pins $(FROZEN_DIR)/south_pins.tcl
	python3 scripts/m1_wires.py $(ECO_FINAL)/gse.def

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
	    "MISS 1 spare cells differ from the frozen layout" "first spare_c00_nand2x1_1" \
	    "MISS 3 of 21 logic cells (14.29%) changed beyond the banned cells' replacements")
	$(call expect_failure,layout_frozen, \
	    python3 scripts/check_layout.py --def tests/cases/layout_bad/placed.def \
	    --area tests/cases/layout_bad/floorplan_area.txt --south-pins tests/cases/layout_bad/south_pins.tcl \
	    --frozen tests/cases/layout_bad/frozen.def, \
	    "FAIL  12 of 14 SRAMs at their frozen places and orientations")
