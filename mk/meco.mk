# -----------------------------------------------------------------------------
# meco.mk : metal-only fixes on the spares of the hand-off layout
# -----------------------------------------------------------------------------

PATCH        ?= B
METAL_DIR    := build/meco/$(PATCH)
METAL_START  ?= $(ECO_DIR)/route.odb
METAL_BASE   ?= $(ECO_FINAL)
METAL_REACH  ?= 45
METAL_JOBS   ?= 4
METAL_FINAL  := $(METAL_DIR)/final
METAL_ENV    := env FLOW_DIR=$(METAL_DIR) FROZEN_DIR=$(FROZEN_DIR) ECO_KIT_DIR=$(ECO_KIT_DIR) FLOW_HOOKS=
METAL_COMMON := eco/lib.tcl $(FLOW_COMMON)

# Masters of the spare plan, in the flow settings' Vt
SPARE_CELLS := $(shell python3 -c "import re; t = open('flow/settings.tcl').read(); \
    vt = re.search(r'^set spare_vt\s+(\w+)', t, re.M).group(1); \
    body = re.search(r'^set spare_set \{(.*?)^\}', t, re.S | re.M).group(1).split(); \
    print(' '.join(f'{name}_ASAP7_75t_{vt}' for name in body[0::3] if not name.startswith('SDF')))")

# Read when a recipe runs, after the kit update and the patched copy exist
KIT_SS_LIBS   = $(sort $(wildcard $(ECO_KIT_DIR)/lib/asap7sc7p5t_*_SS_nldm_*)) $(MACRO_LIBS)
METAL_RTL     = $(sort $(wildcard $(METAL_DIR)/src/rtl/*.sv))

.PHONY: meco meco-synth meco-diff meco-map meco-connect meco-route meco-finish meco-checks \
    meco-equivalence meco-equivalence-rtl meco-spares meco-timing meco-bad meco-bad-masks meco-patches \
    meco-report meco-masks

meco: meco-finish meco-checks

# =============================================================================
# Synthesis of the patched RTL with the updated views
# =============================================================================

meco-synth: $(METAL_DIR)/syn/gse.v

# The patched synthesis keeps the frozen synthesis's clock gating: the
# registers that the frozen netlist holds without a synthesis gate get none
# (tools/synth_meco.tcl). Gating follows enable timing, which the updated
# views move, and a metal fix adds no clock gates.
METAL_SYNTH_SCRIPT := tools/synth_meco.tcl
METAL_GATE_EXCEPT  := $(METAL_DIR)/syn/gate_except.txt

$(METAL_GATE_EXCEPT): $(SYNTH_NETLIST) scripts/gate_exceptions.py
	@mkdir -p $(dir $@)
	python3 scripts/gate_exceptions.py --netlist $(SYNTH_NETLIST) --out $@

$(METAL_DIR)/syn/synth.sha: patch-tree $(BANNED_LIST) $(METAL_GATE_EXCEPT) FORCE
	@$(HASH) $@ $(METAL_RTL) $(SDC_FUNC) $(SYNTH_SCRIPT) $(METAL_SYNTH_SCRIPT) $(METAL_GATE_EXCEPT) \
	    tools/tools.mk $(KIT_SS_LIBS) THREADS=$(THREADS) "SYNTH_VTS=$(SYNTH_VTS)"

$(METAL_DIR)/syn/gse.v: $(METAL_DIR)/syn/synth.sha
	$(call run_logged,env SYNTH_DIR=$(METAL_DIR)/syn SYNTH_LIB_DIR=$(ECO_KIT_DIR)/lib \
	    SYNTH_GATE_EXCEPT=$(METAL_GATE_EXCEPT) RTL_FILES="$(METAL_RTL)" \
	    $(SYNTH_RUN:$(SYNTH_SCRIPT)=$(METAL_SYNTH_SCRIPT)),$(METAL_DIR)/syn/synth.log)

# =============================================================================
# Difference and spare assignment
# =============================================================================

meco-diff: $(METAL_DIR)/diff/patch.json
meco-map: $(METAL_DIR)/diff/plan.tcl

$(METAL_DIR)/diff/diff.sha: $(METAL_DIR)/syn/gse.v $(METAL_BASE)/gse.v FORCE
	@$(HASH) $@ $(METAL_DIR)/syn/gse.v $(METAL_BASE)/gse.v eco/metal_diff.py scripts/scan_shift.py $(KIT_SS_LIBS)

$(METAL_DIR)/diff/patch.json: $(METAL_DIR)/diff/diff.sha
	$(call run_logged,python3 eco/metal_diff.py --base $(METAL_BASE)/gse.v --patched $(METAL_DIR)/syn/gse.v \
	    --lib $(KIT_SS_LIBS) --out $(METAL_DIR)/diff,$(METAL_DIR)/diff/diff.log)
	@tail -n 2 $(METAL_DIR)/diff/diff.log

$(METAL_DIR)/diff/mapped.v: $(METAL_DIR)/diff/patch.json $(SPARE_MAP_SCRIPT)
	$(call run_logged,env SPARE_LIB_DIR=$(ECO_KIT_DIR)/lib PATCH_DIR=$(METAL_DIR)/diff \
	    SPARE_CELLS="$(SPARE_CELLS)" $(SPARE_MAP_RUN),$(METAL_DIR)/diff/mapped.log)

$(METAL_DIR)/diff/plan.tcl: $(METAL_DIR)/diff/mapped.v $(METAL_BASE)/gse.def eco/metal_map.py
	$(call run_logged,python3 eco/metal_map.py --patch $(METAL_DIR)/diff --def $(METAL_BASE)/gse.def \
	    --netlist $(METAL_BASE)/gse.v --name $(PATCH) --reach $(METAL_REACH),$(METAL_DIR)/diff/map.log)
	@tail -n 2 $(METAL_DIR)/diff/map.log

# =============================================================================
# Connections, routing and views
# =============================================================================

meco-connect: $(METAL_DIR)/connect.odb
meco-route: $(METAL_DIR)/route.odb
meco-finish: $(METAL_FINAL)/gse.gds $(METAL_FINAL)/gse_ss.lib $(METAL_FINAL)/gse_ff.lib

$(METAL_DIR)/connect.sha: $(METAL_DIR)/diff/plan.tcl $(METAL_START) FORCE
	@$(HASH) $@ $(METAL_DIR)/diff/plan.tcl $(METAL_START) $(ECO_KIT_FILES) $(SDC_FUNC) $(METAL_COMMON) \
	    eco/metal_connect.tcl THREADS=$(THREADS)

$(METAL_DIR)/connect.odb: $(METAL_DIR)/connect.sha
	$(call run_logged,$(METAL_ENV) METAL_START=$(METAL_START) METAL_PLAN=$(METAL_DIR)/diff/plan.tcl \
	    $(PNR_RUN) eco/metal_connect.tcl,$(METAL_DIR)/connect.log)

$(METAL_DIR)/route.sha: $(METAL_DIR)/connect.odb FORCE
	@$(HASH) $@ $(METAL_DIR)/connect.odb $(ECO_KIT_FILES) $(SDC_FUNC) $(METAL_COMMON) eco/metal_route.tcl \
	    THREADS=$(THREADS)

$(METAL_DIR)/route.odb: $(METAL_DIR)/route.sha
	$(call run_logged,$(METAL_ENV) $(PNR_RUN) eco/metal_route.tcl,$(METAL_DIR)/route.log)

$(METAL_FINAL)/gse_views.sdc: $(SDC_FUNC)
	@mkdir -p $(METAL_FINAL)
	grep -v set_driving_cell $(SDC_FUNC) > $@

$(METAL_FINAL)/gse_%.lib: $(METAL_DIR)/route.odb $(METAL_FINAL)/gse_views.sdc eco/finish.tcl \
                           scripts/model_derates.tcl scripts/model_derates.py
	$(call run_logged,$(METAL_ENV) CORNER=$* SDC_VIEWS=$(METAL_FINAL)/gse_views.sdc $(PNR_RUN) eco/finish.tcl,$(METAL_FINAL)/finish_$*.log)

$(METAL_FINAL)/gse.def: $(METAL_FINAL)/gse_ss.lib

$(METAL_FINAL)/gse.gds: $(METAL_FINAL)/gse_ss.lib scripts/klayout_tech.py
	python3 scripts/klayout_tech.py $(PLATFORM_DIR) $(METAL_FINAL)/gse.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gse \
	    -rd in_def=$(METAL_FINAL)/gse.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(METAL_FINAL)/gse.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(METAL_FINAL)/gds.log)

# =============================================================================
# Checks of a fix
# =============================================================================

meco-checks: meco-spares meco-report meco-masks meco-equivalence meco-bench meco-timing

# Cells, fill, nets and layers that the fix changed
meco-report: $(METAL_FINAL)/gse.def
	python3 eco/metal_report.py --start $(METAL_BASE)/gse.def --fixed $(METAL_FINAL)/gse.def \
	    --touched $(METAL_DIR)/touched_nets.txt --out $(METAL_DIR)/metal_report.txt

# Metal and via masks whose shapes differ from the hand-off GDS
meco-masks: $(METAL_FINAL)/gse.gds
	python3 eco/metal_masks.py --start $(METAL_BASE)/gse.gds --fixed $(METAL_FINAL)/gse.gds \
	    --tech $(METAL_FINAL)/gse.lyt --out $(METAL_DIR)/mask_report.txt

# The fix keeps every other spare as it was, and the layout check holds the
# outline, SRAMs, pins and chains.
meco-spares: $(METAL_FINAL)/gse.def
	python3 scripts/spare_check.py --def $(METAL_FINAL)/gse.def --area $(FROZEN_DIR)/reports/floorplan_area.txt \
	    --frozen $(METAL_BASE)/gse.def --used $(METAL_DIR)/diff/used_spares.txt
	python3 scripts/check_layout.py --def $(METAL_FINAL)/gse.def --frozen $(METAL_BASE)/gse.def --pending signoff/pending \
	    --area $(FROZEN_DIR)/reports/floorplan_area.txt --south-pins $(FROZEN_DIR)/south_pins.tcl
	python3 scripts/m1_wires.py $(METAL_FINAL)/gse.def

# The fix's netlist against the patched synthesis, each new register's spare
# flop named as its synthesized twin
meco-equivalence: $(METAL_FINAL)/gse.def
	$(call run_logged,env EQUIV_DIR=$(METAL_DIR)/equivalence $(NETLIST_EQUIV_RUN) $(METAL_DIR)/syn/gse.v \
	    $(METAL_FINAL)/gse.v $(METAL_DIR)/diff/registers.txt,$(METAL_DIR)/equivalence/netlists.log)

# The same netlist against the patched RTL, as the placed netlist is proved.
# The hints of the patched synthesis pair each RTL register with its
# synthesized twin, so each new register's spare flop stands in with the
# twin's name and state (registers.txt).
meco-equivalence-rtl: $(METAL_FINAL)/gse.def
	$(call run_logged,env EQUIV_DIR=$(METAL_DIR)/equivalence SYNTH_DIR=$(METAL_DIR)/syn RTL_FILES="$(METAL_RTL)" \
	    $(EQUIV_RUN) $(METAL_FINAL)/gse.v $(METAL_DIR)/diff/registers.txt,$(METAL_DIR)/equivalence/equivalence.log)

meco-bench: $(METAL_FINAL)/gse.def
	$(MAKE) patch-bench-gate PATCH=$(PATCH) NETLIST=$(METAL_FINAL)/gse.v

# Setup and hold of both modes at SS and FF, and the slew, capacitance and
# fanout limits, by sign-off's slack and electrical checks
meco-timing: kit-views $(METAL_FINAL)/gse.gds
	signoff run signoff/gse_meco.toml --only slack,electrical -j $(METAL_JOBS) -D patch=$(PATCH) --out $(METAL_DIR)/signoff_slack

# =============================================================================
# Bad patch and the qualification runs
# =============================================================================

# A patch that needs more spares than stand within reach stops at the map.
# The kit-update ECO moved cells, so the change report must refuse it as a
# metal fix, and the fix of patch A must differ from the released synthesis.
meco-bad: meco-bad-masks
	$(call expect_failure,meco_bad, \
	    $(MAKE) PATCH=bad meco-map, \
	    "the patch needs spares that do not stand within reach" "more DFFHQNx1_ASAP7_75t_L within 45 um")
	$(call expect_failure,meco_report_moved, \
	    python3 eco/metal_report.py --start $(FROZEN_DIR)/final/gse.def --fixed $(ECO_FINAL)/gse.def \
	    --touched build/meco/B/touched_nets.txt, \
	    "METAL REPORT FAIL" "components differ")
	$(call expect_failure,meco_equivalence_released, \
	    env EQUIV_DIR=build/meco/A/bad_equivalence $(NETLIST_EQUIV_RUN) $(ECO_SYN_DIR)/gse.v \
	    build/meco/A/final/gse.v build/meco/A/diff/registers.txt, \
	    "Verdict: NOT-EQUIVALENT (exit 1)")

# The mask report must refuse a GDS that it cannot read.
meco-bad-masks:
	$(call expect_failure,meco_masks_unreadable, \
	    python3 eco/metal_masks.py --start tests/cases/masks_bad/unreadable.gds --fixed $(METAL_BASE)/gse.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt, \
	    "METAL MASKS FAIL: cannot read tests/cases/masks_bad/unreadable.gds" "unknown format")

meco-patches:
	$(MAKE) PATCH=A meco
	$(MAKE) PATCH=B meco
	$(MAKE) meco-bad
	$(MAKE) PATCH=A meco-equivalence-rtl
	$(MAKE) PATCH=B meco-equivalence-rtl
