# -----------------------------------------------------------------------------
# power.mk : standard-cell power breakdown of a sign-off run
# -----------------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff/gse_eco
POWER_NETLIST ?= build/eco/final/gse.v
POWER_DEF     ?= build/eco/final/gse.def
POWER_DIR     ?= build/power
POWER_RUN     := python3 scripts/power_breakdown.py
POWER_CASE    := tests/cases/power_bad
POWER_GATE    := tests/cases/power_bad_gate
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

# The gate case adds two synthesis gates to the mended case. clockgate$_2
# clocks only a buffer with no load, which must fail. Its mended copy moves
# u_csr.mode_q[0] behind it and must place clockgate$_1, which gates two
# u_ctrl registers and one u_heap register, in u_ctrl. A copy with that gate
# renamed out of the synthesis pattern must fail.
	$(call expect_failure,power_lone_gate, \
	    $(POWER_RUN) --signoff $(POWER_GATE) --netlist $(POWER_GATE)/gse.v --out $(POWER_CASES)/lone_gate, \
	    "POWER BREAKDOWN FAIL: cannot classify cell clockgate\$$_2: a clock gate with no register behind it")

	cp -r $(POWER_GATE) $(POWER_CASES)/gate_mended
	sed -i '/u_csr.mode_q\[0\]/s/clknet_0_clk_cfg/clknet_0_csr_gated_clock/' $(POWER_CASES)/gate_mended/gse.v
	$(POWER_RUN) --signoff $(POWER_CASES)/gate_mended --netlist $(POWER_CASES)/gate_mended/gse.v \
	    --out $(POWER_CASES)/gate_mended/out
	python3 -c 'import json, sys; data = json.load(open(sys.argv[1])); \
	    units = {gate["gate"]: gate["unit"] for gate in data["gates"]}; \
	    sys.exit(units.get("clockgate$$_1") != "u_ctrl" or data["kinds_mw"]["clock_below"]["cells"] != 2)' \
	    $(POWER_CASES)/gate_mended/out/power_breakdown.json || \
	    { echo 'power_gate_mended: clockgate$$_1 not in u_ctrl, or not two tree cells below the gates'; exit 1; }

	cp -r $(POWER_CASES)/gate_mended $(POWER_CASES)/gate_name
	sed -i 's/clockgate\$$_1/ctrl_gate_1/' $(POWER_CASES)/gate_name/gse.v $(POWER_CASES)/gate_name/power/instances.tsv
	$(call expect_failure,power_gate_name, \
	    $(POWER_RUN) --signoff $(POWER_CASES)/gate_name --netlist $(POWER_CASES)/gate_name/gse.v \
	    --out $(POWER_CASES)/gate_name/out, \
	    "cannot classify cell ctrl_gate_1: a gate without a unit prefix")
