# -----------------------------------------------------------------------------
# signoff.mk : whole sign-off of the gse block
# -----------------------------------------------------------------------------

KIT_DIR     := build/kit
KIT_NLDM    := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS  := $(addprefix $(KIT_NLDM)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)
SIGNOFF_OUT := build/signoff/gse
SIGNOFF_JOBS ?= 6

# --record writes the figures of a new reference run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff kit-views bumps-check signoff-run

kit-views: $(KIT_DIR)/fakeram7_64x256.lib

$(KIT_DIR)/fakeram7_64x256.lib: $(MACRO_LIBS) scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $(KIT_DIR) $(MACRO_LIBS)

# The committed bump file must match the straps of the routed layout.
bumps-check: finish
	python3 scripts/bump_sources.py $(FINAL_DIR)/gse.def $(KIT_DIR)/gse_bumps.toml
	diff -q signoff/gse_bumps.toml $(KIT_DIR)/gse_bumps.toml

signoff-run: kit-views finish
	signoff run signoff/gse.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

SIGNOFF_ECO_OUT := build/signoff/gse_eco
ECO_CHECKS_DIR  := build/checks/eco

.PHONY: signoff-checks signoff-frozen signoff-eco

# Own checks of the frozen block, then the ECO, its views and its own checks
signoff-checks: kit-views finish bumps-check
	$(MAKE) SCAN_NETLIST=$(FINAL_DIR)/gse.v SLVT_NETLISTS=$(FINAL_DIR)/gse.v \
	    GATE_NETLIST=$(FINAL_DIR)/gse.v \
	    check-final check-spares check-scan check-clock-gates check-reset check-cells check-gate check-bad check-bad-gate \
	    check-mutants-killed check-bad-mutant check-mutants-proof check-bad-mutant-proof
	$(MAKE) eco handoff handoff-bad check-rc check-bad-eco check-power-cases
	$(MAKE) BANNED_DESIGN=$(ECO_FINAL)/gse.def check-banned
	$(MAKE) account
	$(MAKE) SPARE_DEF=$(ECO_FINAL)/gse.def SPARE_START=$(FINAL_DIR)/gse.def check-spares
	$(MAKE) SCAN_NETLIST=$(ECO_FINAL)/gse.v SLVT_NETLISTS=$(ECO_FINAL)/gse.v \
	    GATE_NETLIST=$(ECO_FINAL)/gse.v CHECKS_DIR=$(ECO_CHECKS_DIR) \
	    check-scan check-clock-gates check-cells check-gate

signoff-frozen:
	signoff run signoff/gse.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

signoff-eco:
	signoff run signoff/gse_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)

# The two runs go one after the other, because side by side, with the CI
# target beside them, they ran out of the machine's 48 GB (run W4).
signoff: signoff-checks
	$(MAKE) signoff-frozen
	$(MAKE) signoff-eco
	$(MAKE) power-breakdown power-image
