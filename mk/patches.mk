# -----------------------------------------------------------------------------
# patches.mk : metal-fix patches on a copy of the design and bench
# -----------------------------------------------------------------------------

PATCH            ?= A
PATCH_DIR        := eco/patches/$(PATCH)
MECO_DIR         := build/meco/$(PATCH)
MECO_SOURCE      := $(MECO_DIR)/src
MECO_STAMP       := $(MECO_SOURCE)/.applied
MECO_DESIGN      := $(MECO_DIR)/design.json
RELEASED_NETLIST ?= $(SYN_DIR)/gse.v

# Each patch with its bench test and the first error that the test gives on
# the released design
PATCH_TEST_A     := revision
PATCH_MISS_A     := "test revision: revision byte of ID reads 01, expected 02"
PATCH_TEST_B     := write_ignored
PATCH_MISS_B     := "test write_ignored: STATUS after a write to ID at 040: expected 00010000, read 00000000"
PATCH_TEST       := $(PATCH_TEST_$(PATCH))
PATCH_MISS       := $(PATCH_MISS_$(PATCH))
PATCH_SOURCES     = $(sort $(shell find rtl tb -type f)) design.json

.PHONY: patch-tree patch-bench patch-synth patch-bench-gate patch-bench-gate-released

# =============================================================================
# Patched copy
# =============================================================================

patch-tree: $(MECO_STAMP) $(MECO_DESIGN)

$(MECO_DIR)/src.sha: FORCE
	@test -f $(PATCH_DIR)/rtl.patch || { echo "no $(PATCH_DIR)/rtl.patch"; exit 1; }
	@$(HASH) $@ $(PATCH_SOURCES) $(wildcard $(PATCH_DIR)/*.patch) mk/patches.mk

# The cases are linked, not copied, because the bench only reads them. A
# patch without a bench change has no tb.patch.
$(MECO_STAMP): $(MECO_DIR)/src.sha
	rm -rf $(MECO_SOURCE)
	mkdir -p $(MECO_SOURCE)/tests
	cp -r rtl tb design.json $(MECO_SOURCE)/
	ln -s $(abspath tests/cases) $(MECO_SOURCE)/tests/cases
	patch -s -p1 --no-backup-if-mismatch -d $(MECO_SOURCE) < $(PATCH_DIR)/rtl.patch
	test ! -f $(PATCH_DIR)/tb.patch || patch -s -p1 --no-backup-if-mismatch -d $(MECO_SOURCE) < $(PATCH_DIR)/tb.patch
	@touch $@

# The copy's description for sign-off, with its paths from the project root.
# Sign-off takes at most twelve bench runs, which the release already has, so
# the patched bench runs the patch's test in its csr run as well.
define MECO_DESIGN_SCRIPT
import json, sys
source, target = sys.argv[1:3]
with open("design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{source}/{path}" for path in design["files"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [f"{source}/{path}" for path in design["bench"][key]]
for macro in design["macros"]:
    macro["model"] = f"{source}/{macro['model']}"
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef
export MECO_DESIGN_SCRIPT

$(MECO_DESIGN): $(MECO_DIR)/src.sha
	python3 -c "$$MECO_DESIGN_SCRIPT" $(MECO_SOURCE) $@

# =============================================================================
# Bench on the patched and the released RTL
# =============================================================================

# The released tree holds links to the project's RTL and to the patched bench.
MECO_RELEASED := $(MECO_DIR)/released
MECO_BENCH     = $(MAKE) --no-print-directory -f $(abspath $(1))/tb/Makefile ROOT=$(abspath $(1)) \
                 BUILD=$(abspath $(MECO_DIR))/tb/$(2) THREADS=4

patch-bench: CHECKS_DIR := $(MECO_DIR)/checks
patch-bench: patch-tree
	@test -n "$(PATCH_TEST)" || { echo "patch-bench: no test for PATCH=$(PATCH)"; exit 1; }
	rm -rf $(MECO_RELEASED)
	mkdir -p $(MECO_RELEASED)
	ln -s $(abspath rtl) $(abspath design.json) $(MECO_RELEASED)/
	ln -s $(abspath $(MECO_SOURCE))/tb $(abspath $(MECO_SOURCE))/tests $(MECO_RELEASED)/
	$(call MECO_BENCH,$(MECO_SOURCE),patched) build
	$(call MECO_BENCH,$(MECO_SOURCE),patched) run-$(PATCH_TEST) run-basic run-csr
	$(call MECO_BENCH,$(MECO_RELEASED),released) build
	$(call expect_failure,meco_$(PATCH)_released, \
	    $(call MECO_BENCH,$(MECO_RELEASED),released) run-$(PATCH_TEST), \
	    "BENCH FAIL" $(PATCH_MISS))

# =============================================================================
# Gate-level runs of the patch's test
# =============================================================================

# Synthesis of the patched RTL with the kit's own views, as the release was
# synthesized, for the cell difference and a netlist to bench. The fix's own
# synthesis with the updated views is in $(MECO_DIR)/syn.
PATCH_SYN_DIR := $(MECO_DIR)/syn_kit

patch-synth: patch-tree
	$(MAKE) --no-print-directory synth SYN_DIR=$(PATCH_SYN_DIR) THREADS=4 \
	    RTL_FILES="$(addprefix $(MECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))"

# NETLIST names the netlist, such as the routed ECO netlist.
patch-bench-gate: patch-tree
	@test -n "$(NETLIST)" || { echo "patch-bench-gate: set NETLIST"; exit 1; }
	@test -n "$(PATCH_TEST)" || { echo "patch-bench-gate: no test for PATCH=$(PATCH)"; exit 1; }
	python3 scripts/gate_random.py --netlist $(NETLIST) --bench $(MECO_SOURCE)/tb \
	    --tests $(PATCH_TEST) --out $(MECO_DIR)/gate

# The released netlist must fail the patch's test.
patch-bench-gate-released: CHECKS_DIR := $(MECO_DIR)/checks
patch-bench-gate-released: patch-tree
	@test -n "$(PATCH_TEST)" || { echo "patch-bench-gate-released: no test for PATCH=$(PATCH)"; exit 1; }
	$(call expect_failure,meco_$(PATCH)_gate_released, \
	    python3 scripts/gate_random.py --netlist $(RELEASED_NETLIST) --bench $(MECO_SOURCE)/tb \
	    --tests $(PATCH_TEST) --out $(MECO_DIR)/gate_released, \
	    "MISS $(PATCH_TEST) seed 1: BENCH FAIL" $(PATCH_MISS))
