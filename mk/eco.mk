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
	    "MISS 1923 banned instances of 7 masters")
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
