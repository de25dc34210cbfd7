# -----------------------------------------------------------------------------
# handoff.mk : views of the ECO layout for the top level
# -----------------------------------------------------------------------------

HANDOFF_DIR       ?= build/handoff
HANDOFF_SOURCE    ?= build/eco/final
HANDOFF_DB        ?= build/eco/route.odb
HANDOFF_DEF       ?= $(HANDOFF_SOURCE)/gse.def
HANDOFF_KIT       ?= build/eco/kit
HANDOFF_LIBS      ?= $(HANDOFF_KIT)/lib
HANDOFF_LAYER_RC  ?= $(HANDOFF_KIT)/setRC.tcl
HANDOFF_RCX_RULES ?= $(HANDOFF_KIT)/rcx_patterns.rules
HANDOFF_CHANGES   ?= $(HANDOFF_SOURCE)/changed_instances.txt
HANDOFF_SDC_FUNC  ?= $(SDC_FUNC)
HANDOFF_SDC_SHIFT ?= $(SDC_SHIFT)
HANDOFF_EXTRACT   ?= openroad -no_init -exit
HANDOFF_HOOKS     ?= $(ECO_HOOKS)

HANDOFF_WORK  := $(HANDOFF_DIR)/work
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,gse.gds gse.v gse.lef gse_ss.lib gse_ff.lib \
                     gse_ss.spef gse_ff.spef gse_func.sdc gse_shift.sdc gse_func_ff.sdc \
                     gse_shift_ff.sdc changed_instances.txt)

.PHONY: handoff
.PRECIOUS: $(HANDOFF_WORK)/views_%.sha
handoff: $(HANDOFF_VIEWS)

# =============================================================================
# Timing views, netlist and abstract
# =============================================================================

# The views take the functional constraints without their driving cells, so
# that no arc of the timing model carries the delay of a port's driver.
$(HANDOFF_WORK)/gse_views.sdc: $(HANDOFF_SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(HANDOFF_WORK)/gse_drivers.sdc: $(HANDOFF_SDC_FUNC)
	@mkdir -p $(dir $@)
	grep set_driving_cell $< > $@

# One extraction serves both corners, since the kit has one set of rules.
$(HANDOFF_WORK)/extract.sha: $(HANDOFF_DEF) FORCE
	@$(HASH) $@ $(HANDOFF_DEF) $(HANDOFF_LAYER_RC) $(HANDOFF_RCX_RULES) flow/handoff.tcl flow/settings.tcl

$(HANDOFF_WORK)/gse.spef: $(HANDOFF_WORK)/extract.sha
	$(call run_logged,env CORNER=ss HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) \
	    HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) \
	    HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) EXTRACT_SPEF=$@ \
	    $(HANDOFF_EXTRACT) flow/handoff.tcl,$(HANDOFF_WORK)/extract.log)

$(HANDOFF_WORK)/views_%.sha: $(HANDOFF_DB) $(HANDOFF_WORK)/gse_views.sdc $(HANDOFF_WORK)/gse_drivers.sdc \
                             $(HANDOFF_WORK)/gse.spef FORCE
	@$(HASH) $@ $(HANDOFF_DB) $(HANDOFF_LAYER_RC) $(HANDOFF_WORK)/gse.spef \
	    $(wildcard $(HANDOFF_LIBS)/asap7sc7p5t_*_$(if $(filter ss,$*),SS,FF)_nldm_*) \
	    $(HANDOFF_WORK)/gse_views.sdc $(HANDOFF_WORK)/gse_drivers.sdc $(HANDOFF_HOOKS) flow/handoff.tcl \
	    flow/settings.tcl scripts/model_derates.tcl scripts/model_derates.py

# Each corner is written in a session of its own, so that the fast model
# never takes the slow corner's delays.
$(HANDOFF_DIR)/gse_%.lib: $(HANDOFF_WORK)/views_%.sha
	$(call run_logged,env CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) \
	    HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) \
	    HANDOFF_SPEF=$(HANDOFF_WORK)/gse.spef SDC_VIEWS=$(HANDOFF_WORK)/gse_views.sdc \
	    SDC_DRIVERS=$(HANDOFF_WORK)/gse_drivers.sdc FLOW_HOOKS=$(HANDOFF_HOOKS) \
	    $(PNR_RUN) flow/handoff.tcl,$(HANDOFF_WORK)/views_$*.log)

$(HANDOFF_DIR)/gse_%.spef: $(HANDOFF_DIR)/gse_%.lib ;
$(HANDOFF_DIR)/gse.v $(HANDOFF_DIR)/gse.lef: $(HANDOFF_DIR)/gse_ss.lib ;

# $(1) mode, $(2) source constraints, $(3) corner
define handoff_sdc
$(call run_logged,env CORNER=$(3) SDC_MODE=$(1) SDC_SOURCE=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) \
    FLOW_HOOKS=$(HANDOFF_HOOKS) $(PNR_RUN) flow/handoff.tcl,$(HANDOFF_WORK)/sdc_$(1)_$(3).log)
endef

# =============================================================================
# Copied views
# =============================================================================

$(HANDOFF_DIR)/gse.gds: $(HANDOFF_SOURCE)/gse.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/changed_instances.txt: $(HANDOFF_CHANGES)
	@mkdir -p $(dir $@)
	cp $< $@

# The constraints of each mode are written from each corner's session,
# after that corner's view, which leaves its parasitics in the folder. Their
# port budgets refer to the register nearest the mean clock arrival at that
# corner; the slow corner's register read 4.7 ps late at the fast corner
# and hid as much input hold (run H4).
$(HANDOFF_DIR)/gse_func.sdc: $(HANDOFF_SDC_FUNC) $(HANDOFF_DIR)/gse_ss.lib
	$(call handoff_sdc,func,$<,ss)

$(HANDOFF_DIR)/gse_shift.sdc: $(HANDOFF_SDC_SHIFT) $(HANDOFF_DIR)/gse_ss.lib
	$(call handoff_sdc,shift,$<,ss)

$(HANDOFF_DIR)/gse_func_ff.sdc: $(HANDOFF_SDC_FUNC) $(HANDOFF_DIR)/gse_ff.lib
	$(call handoff_sdc,func,$<,ff)

$(HANDOFF_DIR)/gse_shift_ff.sdc: $(HANDOFF_SDC_SHIFT) $(HANDOFF_DIR)/gse_ff.lib
	$(call handoff_sdc,shift,$<,ff)

# =============================================================================
# Bad input
# =============================================================================

HANDOFF_BAD_DB ?= $(FLOW_DIR)/route.odb

.PHONY: handoff-bad

# The frozen layout still holds the cells that the kit update bans, so its
# views must not be written against the updated libraries.
handoff-bad: $(HANDOFF_BAD_DB) $(HANDOFF_WORK)/gse_views.sdc
	$(call expect_failure,handoff_banned, \
	    env CORNER=ss HANDOFF_DIR=$(CHECKS_DIR)/bad/handoff HANDOFF_DB=$(HANDOFF_BAD_DB) \
	    HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_LAYER_RC=$(HANDOFF_LAYER_RC) \
	    HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) SDC_VIEWS=$(HANDOFF_WORK)/gse_views.sdc \
	    $(PNR_RUN) flow/handoff.tcl, \
	    "no timing view for INVx1_ASAP7_75t_SL" "masters without a timing view")
