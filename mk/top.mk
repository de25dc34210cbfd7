# -----------------------------------------------------------------------------
# top.mk : hand-off timing models timed below a test top
# -----------------------------------------------------------------------------

TOP_MODEL_VIEWS   ?= build/handoff
TOP_MODEL_SIGNOFF ?= build/signoff/gse_eco
TOP_MODEL_LIBS    ?= $(HANDOFF_LIBS)
TOP_MODEL_HOOKS   ?= $(HANDOFF_HOOKS)
TOP_MODEL_DIR     ?= build/top_model
TOP_MODEL_BAD     := tests/cases/top_model_bad
TOP_MODEL_CASES    = $(TOP_MODEL_DIR)/bad

TOP_MODEL_ENV = TOP_MODEL_VIEWS=$(TOP_MODEL_VIEWS) TOP_MODEL_LIBS=$(TOP_MODEL_LIBS) THREADS=$(THREADS)
TOP_MODEL_CHECK = python3 scripts/top_model_check.py --signoff $(TOP_MODEL_SIGNOFF) --views $(TOP_MODEL_VIEWS)

.PHONY: top-model top-model-constraints top-model-bad

# =============================================================================
# Constraints and sessions
# =============================================================================

# The top's budgets are worked out on the hand-off netlist, a session a corner.
top-model-constraints:
	$(call run_logged,env CORNER=ss $(TOP_MODEL_ENV) TOP_MODEL_DIR=$(TOP_MODEL_DIR) FLOW_HOOKS=$(TOP_MODEL_HOOKS) \
	    $(PNR_RUN) scripts/top_constraints.tcl,$(TOP_MODEL_DIR)/constraints_ss.log)
	$(call run_logged,env CORNER=ff $(TOP_MODEL_ENV) TOP_MODEL_DIR=$(TOP_MODEL_DIR) FLOW_HOOKS=$(TOP_MODEL_HOOKS) \
	    $(PNR_RUN) scripts/top_constraints.tcl,$(TOP_MODEL_DIR)/constraints_ff.log)

# $(1) corner, $(2) folder with the top and its constraints, $(3) model
define top_model_session
$(call run_logged,env CORNER=$(1) $(TOP_MODEL_ENV) TOP_MODEL_DIR=$(2) TOP_MODEL_LIB=$(3) \
    $(PNR_RUN) scripts/top_model.tcl,$(2)/top_$(1).log)
endef

# =============================================================================
# Check
# =============================================================================

top-model: top-model-constraints
	python3 scripts/top_wrapper.py $(TOP_MODEL_VIEWS)/gse_ss.lib $(TOP_MODEL_DIR)/gse_top.v
	$(call top_model_session,ss,$(TOP_MODEL_DIR),$(TOP_MODEL_VIEWS)/gse_ss.lib)
	$(call top_model_session,ff,$(TOP_MODEL_DIR),$(TOP_MODEL_VIEWS)/gse_ff.lib)
	@$(TOP_MODEL_CHECK) --dir $(TOP_MODEL_DIR) > $(TOP_MODEL_DIR)/check.txt; status=$$?; \
	    cat $(TOP_MODEL_DIR)/check.txt; exit $$status

# =============================================================================
# Bad inputs
# =============================================================================

# Each case is timed below a top written from its slow model, with the
# constraints of the real views. $(1) case, $(2) slow model, $(3) fast model
define top_model_case
	@rm -rf $(TOP_MODEL_CASES)/$(1) && mkdir -p $(TOP_MODEL_CASES)/$(1)
	cp $(TOP_MODEL_DIR)/gse_top_ss.sdc $(TOP_MODEL_DIR)/gse_top_ff.sdc $(TOP_MODEL_DIR)/constraints_ss.log \
	    $(TOP_MODEL_DIR)/constraints_ff.log $(TOP_MODEL_CASES)/$(1)/
	python3 scripts/top_wrapper.py $(2) $(TOP_MODEL_CASES)/$(1)/gse_top.v
	$(call top_model_session,ss,$(TOP_MODEL_CASES)/$(1),$(2))
	$(call top_model_session,ff,$(TOP_MODEL_CASES)/$(1),$(3))
endef

TOP_MODEL_WRITER  = $(TOP_MODEL_VIEWS)/work/gse_ss_writer.lib
TOP_MODEL_FIGURES = $(TOP_MODEL_VIEWS)/work/gse_ss_figures.txt
TOP_MODEL_DERATE  = python3 scripts/model_derates.py

top-model-bad: top-model-constraints
	python3 $(TOP_MODEL_BAD)/bad_models.py $(TOP_MODEL_VIEWS)/gse_ss.lib $(TOP_MODEL_CASES)/models \
	    --writer $(TOP_MODEL_WRITER) --figures $(TOP_MODEL_FIGURES)
	$(call top_model_case,arc,$(TOP_MODEL_CASES)/models/arc/gse_ss.lib,$(TOP_MODEL_VIEWS)/gse_ff.lib)
	$(call expect_failure,top_model_arc, \
	    $(TOP_MODEL_CHECK) --dir $(TOP_MODEL_CASES)/arc, \
	    "MISS SS setup qry_ output: top" "TOP MODEL FAIL: SS setup qry_ output: top")
	$(call top_model_case,pin,$(TOP_MODEL_CASES)/models/pin/gse_ss.lib,$(TOP_MODEL_VIEWS)/gse_ff.lib)
	$(call expect_failure,top_model_pin, \
	    $(TOP_MODEL_CHECK) --dir $(TOP_MODEL_CASES)/pin, \
	    "MISS ss: pin res_last of the abstract is missing from the model" \
	    "MISS ss: port res_last of sign-off is not a port of the top" \
	    "MISS ff: pin res_last of the abstract is missing from the top" \
	    "TOP MODEL FAIL: ss: pin res_last of the abstract is missing from the model")
	$(call top_model_case,writer,$(TOP_MODEL_WRITER),$(TOP_MODEL_VIEWS)/work/gse_ff_writer.lib)
	$(call expect_failure,top_model_writer, \
	    $(TOP_MODEL_CHECK) --dir $(TOP_MODEL_CASES)/writer, \
	    "MISS SS setup qry_ output: top" "MISS SS setup qry_ input: top" \
	    "MISS FF hold qry_ output: top" "MISS FF hold qry_ input: top" \
	    "TOP MODEL FAIL: SS setup mem_req_ input: top")
	$(call expect_failure,model_derates_plain, \
	    $(TOP_MODEL_DERATE) $(TOP_MODEL_WRITER) $(TOP_MODEL_CASES)/models/plain/gse_ss_figures.txt \
	    $(TOP_MODEL_CASES)/models/plain/gse_ss.lib, \
	    "MODEL DERATES FAIL: qry_ready from clk_core is timed with derates or without them")
	$(call expect_failure,model_derates_through, \
	    $(TOP_MODEL_DERATE) $(TOP_MODEL_CASES)/models/through/gse_ss_writer.lib $(TOP_MODEL_FIGURES) \
	    $(TOP_MODEL_CASES)/models/through/gse_ss.lib, \
	    "MODEL DERATES FAIL: no delay through the block of the session for qry_valid to qry_ready")
	$(call expect_failure,model_derates_unused, \
	    $(TOP_MODEL_DERATE) $(TOP_MODEL_CASES)/models/unused/gse_ss_writer.lib $(TOP_MODEL_FIGURES) \
	    $(TOP_MODEL_CASES)/models/unused/gse_ss.lib, \
	    "MODEL DERATES FAIL: 4 figures match no arc of the model" "first uncertainty res_last hold clk_core")
