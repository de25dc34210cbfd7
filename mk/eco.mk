# -----------------------------------------------------------------------------
# eco.mk : kit update views and their checks
# -----------------------------------------------------------------------------

ECO_KIT_DIR   ?= build/eco/kit
FROZEN_DEF    ?= /var/cache/gse-build/flow/final/gse.def
BANNED_DESIGN ?= $(FROZEN_DEF)
KIT_NLDM      ?= $(PLATFORM_DIR)/lib/NLDM
ECO_MACRO_LIBS := $(addprefix $(KIT_NLDM)/,fakeram7_64x256.lib fakeram_256x128.lib fakeram_256x64.lib)
BANNED_LIST   := $(ECO_KIT_DIR)/banned_cells.txt

.PHONY: kit-update check-banned

# =============================================================================
# Kit update
# =============================================================================

kit-update: $(BANNED_LIST)

$(ECO_KIT_DIR)/kit.sha: FORCE
	@mkdir -p $(ECO_KIT_DIR)
	@$(HASH) $@ eco/kit_update.py scripts/strip_macro_power.py PLATFORM_DIR=$(PLATFORM_DIR)

$(BANNED_LIST): $(ECO_KIT_DIR)/kit.sha
	$(call run_logged,python3 eco/kit_update.py --platform $(PLATFORM_DIR) --out $(ECO_KIT_DIR),$(ECO_KIT_DIR)/kit_update.log)
	python3 scripts/strip_macro_power.py $(ECO_KIT_DIR) $(ECO_MACRO_LIBS)

# =============================================================================
# Checks
# =============================================================================

check-banned: $(BANNED_LIST)
	python3 scripts/banned_count.py --banned $(BANNED_LIST) $(BANNED_DESIGN) \
	    --table $(ECO_KIT_DIR)/banned_count.txt
