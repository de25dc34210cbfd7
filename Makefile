# -----------------------------------------------------------------------------
# Makefile : gse implementation from RTL to layout
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYN_DIR      ?= build/syn
FLOW_DIR     ?= build/flow
EQUIV_DIR    ?= build/equivalence
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
INTERFACE    ?= doc/interface.rst
SYNTH_VTS    ?= RVT LVT SLVT
SDC_FUNC     := constraints/gse_func.sdc
SDC_SHIFT    := constraints/gse_shift.sdc

include tools/tools.mk

SYNTH_NETLIST := $(SYN_DIR)/gse.v
FINAL_DIR     := $(FLOW_DIR)/final
CELL_GDS      := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
SOUTH_PINS    := $(FLOW_DIR)/south_pins.tcl
FLOW_COMMON   := flow/settings.tcl flow/lib.tcl $(FLOW_HOOKS)
HASH          := python3 scripts/content_hash.py

export PLATFORM_DIR THREADS SYNTH_VTS RTL_FILES SDC_FUNC SDC_SHIFT FLOW_DIR
export SYNTH_DIR := $(SYN_DIR)
export SYNTH_NETLIST SOUTH_PINS FLOW_HOOKS EQUIV_DIR

# Runs a stage with its log, and shows the end of the log if it fails.
define run_logged
	@mkdir -p $(dir $(2))
	@echo "$(1) > $(2)"
	@$(1) > $(2) 2>&1 || (tail -n 25 $(2); exit 1)
endef

.PHONY: all synth floorplan place cts route finish ci-flow ci-clock-gates early equivalence check check-final check-cases enable-tree image image-final image-eco image-placed image-congestion clean FORCE
all: place

# =============================================================================
# Synthesis
# =============================================================================

synth: $(SYNTH_NETLIST)

$(SYN_DIR)/synth.sha: FORCE
	@$(HASH) $@ $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) tools/tools.mk \
	    THREADS=$(THREADS) "SYNTH_VTS=$(SYNTH_VTS)"

$(SYNTH_NETLIST): $(SYN_DIR)/synth.sha
	$(call run_logged,$(SYNTH_RUN),$(SYN_DIR)/synth.log)

# =============================================================================
# Floorplan, power grid, pins and scan flops
# =============================================================================

floorplan: $(FLOW_DIR)/floorplan.odb

$(SOUTH_PINS): $(INTERFACE) scripts/south_pin_order.py
	@mkdir -p $(FLOW_DIR)
	python3 scripts/south_pin_order.py $(INTERFACE) $@

$(FLOW_DIR)/floorplan.sha: $(SYNTH_NETLIST) $(SOUTH_PINS) FORCE
	@$(HASH) $@ $(SYNTH_NETLIST) $(SOUTH_PINS) $(SDC_FUNC) $(FLOW_COMMON) \
	    flow/floorplan.tcl flow/powergrid.tcl flow/pins.tcl flow/scan_insert.tcl \
	    THREADS=$(THREADS)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(call run_logged,$(PNR_RUN) flow/floorplan.tcl,$(FLOW_DIR)/floorplan.log)

# =============================================================================
# Placement and scan chains
# =============================================================================

place: $(FLOW_DIR)/place.odb

$(FLOW_DIR)/place.sha: $(FLOW_DIR)/floorplan.odb FORCE
	@$(HASH) $@ $(FLOW_DIR)/floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) \
	    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/checks.tcl THREADS=$(THREADS)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.sha
	$(call run_logged,$(PNR_RUN) flow/place.tcl,$(FLOW_DIR)/place.log)

# =============================================================================
# Clock tree
# =============================================================================

cts: $(FLOW_DIR)/cts.odb

$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/place.odb FORCE
	@$(HASH) $@ $(FLOW_DIR)/place.odb $(SDC_FUNC) $(FLOW_COMMON) flow/cts.tcl flow/scan_order.tcl THREADS=$(THREADS)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.sha
	$(call run_logged,$(PNR_RUN) flow/cts.tcl,$(FLOW_DIR)/cts.log)

# =============================================================================
# Routing and hand-off views
# =============================================================================

route: $(FLOW_DIR)/route.odb
finish: $(FINAL_DIR)/gse.gds $(FINAL_DIR)/gse_ss.lib $(FINAL_DIR)/gse_ff.lib

$(FLOW_DIR)/route.sha: $(FLOW_DIR)/cts.odb FORCE
	@$(HASH) $@ $(FLOW_DIR)/cts.odb $(SDC_FUNC) $(FLOW_COMMON) flow/route.tcl THREADS=$(THREADS)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.sha
	$(call run_logged,$(PNR_RUN) flow/route.tcl,$(FLOW_DIR)/route.log)

# The views are written from the constraints without their driving cells.
$(FINAL_DIR)/gse_views.sdc: $(SDC_FUNC)
	@mkdir -p $(FINAL_DIR)
	grep -v set_driving_cell $(SDC_FUNC) > $@

$(FINAL_DIR)/gse_%.lib: $(FLOW_DIR)/route.odb $(FINAL_DIR)/gse_views.sdc flow/finish.tcl \
                         scripts/model_derates.tcl scripts/model_derates.py
	$(call run_logged,env CORNER=$* SDC_VIEWS=$(FINAL_DIR)/gse_views.sdc $(PNR_RUN) flow/finish.tcl,$(FINAL_DIR)/finish_$*.log)

$(FINAL_DIR)/gse.def: $(FINAL_DIR)/gse_ss.lib

# The DEF is written with the slow view, so the GDS follows that rule. SRAMs
# come as abstracts without layout, so their cells may stay empty.
$(FINAL_DIR)/gse.gds: $(FINAL_DIR)/gse_ss.lib scripts/klayout_tech.py
	python3 scripts/klayout_tech.py $(PLATFORM_DIR) $(FINAL_DIR)/gse.lyt
	$(call run_logged,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=gse \
	    -rd in_def=$(FINAL_DIR)/gse.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FINAL_DIR)/gse.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py,$(FINAL_DIR)/gds.log)

# =============================================================================
# Continuous integration
# =============================================================================

ci-flow: place equivalence check check-cases ci-clock-gates

# The placed netlist's clock gates, once the place stage has written it
ci-clock-gates: $(FLOW_DIR)/place.odb
	$(MAKE) --no-print-directory check-clock-gates

# Early sign-off of the placed design, for CI after ci-flow
early: $(FLOW_DIR)/place.odb
	signoff run signoff/gse.toml --early $(FLOW_DIR)/placed.def --out build/signoff/gse.early

equivalence: $(FLOW_DIR)/place.odb
	$(call run_logged,$(EQUIV_RUN) $(FLOW_DIR)/place.v,$(EQUIV_DIR)/equivalence.log)

check: $(FLOW_DIR)/place.odb
	python3 scripts/check_layout.py --def $(FLOW_DIR)/placed.def --pending signoff/pending \
	    --area $(FLOW_DIR)/reports/floorplan_area.txt --south-pins $(SOUTH_PINS)

# The same check on the routed DEF, for sign-off
check-final: $(FINAL_DIR)/gse.def
	python3 scripts/check_layout.py --def $(FINAL_DIR)/gse.def --pending signoff/pending \
	    --area $(FLOW_DIR)/reports/floorplan_area.txt --south-pins $(SOUTH_PINS)
	python3 scripts/m1_wires.py $(FINAL_DIR)/gse.def

# Fanout, depth and slew of the scan enable tree in shift mode, from the
# final views as they stand
ENABLE_TREE_DIR ?= build/enable_tree

enable-tree:
	@mkdir -p $(ENABLE_TREE_DIR)
	@for corner in ss ff; do \
	    env CORNER=$$corner LAYOUT_DEF=$(FINAL_DIR)/gse.def LAYOUT_SPEF=$(FINAL_DIR)/gse_$$corner.spef \
	        SDC_FILE=$(SDC_SHIFT) openroad -no_init -exit scripts/scan_enable_tree.tcl \
	        > $(ENABLE_TREE_DIR)/$$corner.log 2>&1; \
	    grep -q '^latest_arrival' $(ENABLE_TREE_DIR)/$$corner.log || \
	        { tail -n 25 $(ENABLE_TREE_DIR)/$$corner.log; exit 1; }; \
	    tail -n 7 $(ENABLE_TREE_DIR)/$$corner.log; done

# The layout check must reject a placement with known faults.
check-cases:
	! python3 scripts/check_layout.py --def tests/cases/layout_bad/placed.def \
	    --area tests/cases/layout_bad/floorplan_area.txt \
	    --south-pins tests/cases/layout_bad/south_pins.tcl
	! python3 scripts/check_layout.py --def tests/cases/layout_bad/placed.def --pending signoff/pending \
	    --area tests/cases/layout_bad/floorplan_area.txt \
	    --south-pins tests/cases/layout_bad/south_pins.tcl

# The picture is drawn fine enough to show the cells, then scaled down.
image: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_DIR)) \
	    LAYOUT_DEF=$(FLOW_DIR)/placed.def LAYOUT_IMAGE=$(FLOW_DIR)/placed.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/image.log 2>&1
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(FLOW_DIR)/placed.png \
	    -rd target=doc/gse_placed.png -rd width=800 -r scripts/shrink_image.py

# The routed picture shows the signal wires over the cells.
image-final: $(FINAL_DIR)/gse.def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_DIR)) \
	    LAYOUT_DEF=$(FINAL_DIR)/gse.def LAYOUT_IMAGE=$(FLOW_DIR)/routed.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/image_final.log 2>&1
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(FLOW_DIR)/routed.png \
	    -rd target=doc/images/gse_layout.png -rd width=640 -r scripts/shrink_image.py

# The ECO's picture, for the README
image-eco: build/eco/final/gse.def
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(FLOW_DIR)) \
	    LAYOUT_DEF=build/eco/final/gse.def LAYOUT_IMAGE=$(FLOW_DIR)/eco.png \
	    openroad -no_init -exit scripts/layout_image.tcl > $(FLOW_DIR)/image_eco.log 2>&1
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(FLOW_DIR)/eco.png \
	    -rd target=doc/images/gse_eco_layout.png -rd width=640 -r scripts/shrink_image.py

# Placement picture of the hand-off layout, cells colored by unit
image-placed: build/eco/final/gse.def scripts/placement_image.py
	@mkdir -p doc/images
	python3 scripts/placement_image.py build/eco/final/gse.def doc/images/gse_eco_placed.png \
	    > $(FLOW_DIR)/image_placed.log

# Congestion at the route stage's first global route, from its guides
image-congestion: $(FLOW_DIR)/route.odb scripts/congestion_image.py
	@mkdir -p doc/images
	python3 scripts/congestion_image.py $(FLOW_DIR)/cts.def $(FLOW_DIR)/reports/global_route.guide \
	    doc/images/gse_congestion.png --width 900 > $(FLOW_DIR)/reports/congestion_image.txt
	cat $(FLOW_DIR)/reports/congestion_image.txt

clean:
	rm -rf $(SYN_DIR) $(FLOW_DIR) $(EQUIV_DIR)

FORCE:

# =============================================================================
# Checks, sign-off and continuous integration
# =============================================================================

include mk/checks.mk mk/signoff.mk mk/ci.mk mk/eco.mk mk/handoff.mk mk/meco.mk mk/patches.mk mk/power.mk \
        mk/top.mk
