# -----------------------------------------------------------------------------
# ci.mk : continuous integration targets
# -----------------------------------------------------------------------------

CI_DIR := build/ci

.PHONY: ci ci-function ci-units ci-layout ci-early

# The functional sign-off checks and the layout run side by side.
ci: kit-views
	@mkdir -p $(CI_DIR)
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) early
	$(MAKE) check-bad check-power-cases check-mutants-killed

# =============================================================================
# Function: model, unit benches and sign-off checks of the RTL
# =============================================================================

ci-function: ci-units
	signoff run signoff/gse.toml --only lock,design,bench,mutants,coverage \
	    --out $(CI_DIR)/function

ci-units:
	python3 model/test_model.py
	$(MAKE) -C tb/heap verilator
	$(MAKE) -f tb/units/Makefile two-state
	$(MAKE) -f tb/units/Makefile.c1 two-state
	$(MAKE) -C tb arrival
	$(MAKE) -C tb window

# =============================================================================
# Layout: flow through global placement, equivalence and layout checks
# =============================================================================

ci-layout:
	$(MAKE) THREADS=8 ci-flow
