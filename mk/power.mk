# -----------------------------------------------------------------------------
# power.mk : standard-cell power breakdown of a sign-off run
# -----------------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff/gse_eco
POWER_NETLIST ?= build/eco/final/gse.v
POWER_DEF     ?= build/eco/final/gse.def
POWER_DIR     ?= build/power
POWER_RUN     := python3 scripts/power_breakdown.py
POWER_CASE    := tests/cases/power_bad
POWER_CASES    = $(POWER_DIR)/cases

.PHONY: power-breakdown power-image check-power-cases

# =============================================================================
# Breakdown and picture
# =============================================================================

power-breakdown:
	$(POWER_RUN) --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) --out $(POWER_DIR)

power-image:
	@mkdir -p $(POWER_DIR)
	python3 scripts/gated_image.py $(POWER_DEF) $(POWER_DIR)/gated.png \
	    --activity $(POWER_SIGNOFF)/activity/activity.tcl

# =============================================================================
# Bad inputs
# =============================================================================

# The bad case holds one cell that is not in the kit. Its copies have that
# cell mended, which must pass, and then one other fault each.
check-power-cases:
	@rm -rf $(POWER_CASES) && mkdir -p $(POWER_CASES)
	$(call expect_failure,power_unknown_cell, \
	    $(POWER_RUN) --signoff $(POWER_CASE) --netlist $(POWER_CASE)/gse.v --out $(POWER_CASES)/bad, \
	    "POWER BREAKDOWN FAIL: cannot classify cell _000002_: XOR2x9_ASAP7_75t_R is not a cell of the kit")

	cp -r $(POWER_CASE) $(POWER_CASES)/mended
	sed -i 's/XOR2x9_/XOR2x2_/' $(POWER_CASES)/mended/gse.v $(POWER_CASES)/mended/power/instances.tsv
	$(POWER_RUN) --signoff $(POWER_CASES)/mended --netlist $(POWER_CASES)/mended/gse.v \
	    --out $(POWER_CASES)/mended/out

	cp -r $(POWER_CASES)/mended $(POWER_CASES)/no_figure
	sed -i 's/"macro_power_mw"/"macro_mw"/' $(POWER_CASES)/no_figure/report.json
	$(call expect_failure,power_no_figure, \
	    $(POWER_RUN) --signoff $(POWER_CASES)/no_figure --netlist $(POWER_CASES)/no_figure/gse.v \
	    --out $(POWER_CASES)/no_figure/out, \
	    "has no figure macro_power_mw")

	cp -r $(POWER_CASES)/mended $(POWER_CASES)/unparsed
	echo 'puts "activity loaded"' >> $(POWER_CASES)/unparsed/activity/activity.tcl
	$(call expect_failure,power_unparsed, \
	    $(POWER_RUN) --signoff $(POWER_CASES)/unparsed --netlist $(POWER_CASES)/unparsed/gse.v \
	    --out $(POWER_CASES)/unparsed/out, \
	    "activity.tcl:39: cannot parse 'puts")

	cp -r $(POWER_CASES)/mended $(POWER_CASES)/missing
	rm $(POWER_CASES)/missing/power/instances.tsv
	$(call expect_failure,power_missing, \
	    $(POWER_RUN) --signoff $(POWER_CASES)/missing --netlist $(POWER_CASES)/missing/gse.v \
	    --out $(POWER_CASES)/missing/out, \
	    "missing file $(POWER_CASES)/missing/power/instances.tsv")
