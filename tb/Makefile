# ============================================================================
# Makefile : build and run the top-level testbench
# ============================================================================

MAKEFILE  := $(abspath $(lastword $(MAKEFILE_LIST)))
ROOT      := $(abspath $(dir $(MAKEFILE))..)
BUILD     := $(ROOT)/build/tb
BINARY    := $(BUILD)/verilator/Vgse_tb
FILE_LIST := $(BUILD)/gse_tb.f

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
SIM_FILES := $(RTL_FILES) $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/tb/models/*.v)) tb/gse_tb_monitor.sv tb/gse_tb.sv tb/gse_tb_stalls.sv

TESTS     := workload basic ef1 ef255 ip k16 limits revisit csr core_reset cfg_reset both_reset
ARRIVAL   := arrival_spread arrival_early arrival_inorder arrival_reset
SEEDS     := 1 2 3
PERIOD_NS := 1.25
SEED      := 1
THREADS   := 4
PLUSARGS  ?=
LOG_SUFFIX ?=

# The four-state simulator's command is kept with the other tool settings
SIMULATOR_MK ?= $(ROOT)/tools/simulator.mk
-include $(SIMULATOR_MK)

.PHONY: all build run arrival random-start four-state window clean

all: run

# ----------------------------------------------------------------------------
# Two-state build
# ----------------------------------------------------------------------------

build: $(BINARY)

$(FILE_LIST): $(ROOT)/design.json $(MAKEFILE)
	@mkdir -p $(BUILD)
	@printf '%s\n' $(SIM_FILES) > $@

$(BINARY): $(FILE_LIST) $(addprefix $(ROOT)/,$(SIM_FILES))
	@echo "building $@"
	@cd $(ROOT) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	    --top-module gse_tb -Mdir $(BUILD)/verilator -j $(THREADS) -f $(FILE_LIST) > $(BUILD)/build.log 2>&1 \
	    || { grep -E "%Error" $(BUILD)/build.log | head -n 20; exit 1; }

# ----------------------------------------------------------------------------
# Runs, from the project root as sign-off runs them
# ----------------------------------------------------------------------------

run: $(addprefix run-,$(TESTS))

run-%: $(BINARY)
	@cd $(ROOT) && /usr/bin/time -f "%e" -o $(BUILD)/$*$(LOG_SUFFIX).time \
	    $(BINARY) +test=$* +seed=$(SEED) $(PLUSARGS) +period_ns=$(PERIOD_NS) > $(BUILD)/$*$(LOG_SUFFIX).log 2>&1; \
	    grep -E "^(ERROR|FIGURE)" $(BUILD)/$*$(LOG_SUFFIX).log | head -n 20; \
	    echo "$*$(LOG_SUFFIX): $$(grep -E '^BENCH' $(BUILD)/$*$(LOG_SUFFIX).log | tail -n 1), $$(cat $(BUILD)/$*$(LOG_SUFFIX).time) s"; \
	    grep -q "^BENCH PASS" $(BUILD)/$*$(LOG_SUFFIX).log

# The runs on the crowded visited table, each at every seed of SEEDS. They
# are not in the sign-off list, which holds its limit of twelve runs.
arrival: $(BINARY)
	@status=0; for seed in $(SEEDS); do for test in $(ARRIVAL); do \
	    $(MAKE) --no-print-directory -f $(MAKEFILE) run-$$test SEED=$$seed LOG_SUFFIX=.seed$$seed || status=1; \
	done; done; exit $$status

# The reset runs again, with every register and memory of the design starting
# from random values
random-start:
	$(MAKE) -f $(MAKEFILE) run-core_reset run-cfg_reset run-both_reset \
	    PLUSARGS="+verilator+rand+reset+2 +verilator+seed+$(SEED)"

# ----------------------------------------------------------------------------
# Rate window bench: WINDOW_CAND against the model's count, responses at a
# fixed latency of 1 and of 30 cycles (tests/gen_window_cases.py)
# ----------------------------------------------------------------------------

WINDOW_BINARY := $(BUILD)/window/Vwindow_tb
WINDOW_LIST   := $(BUILD)/window_tb.f
WINDOW_CASES  := window/limit80 window/limit49 window/ef64
WINDOW_LATENCIES := 1 30

$(WINDOW_LIST): $(ROOT)/design.json $(MAKEFILE)
	@mkdir -p $(BUILD)
	@printf '%s\n' $(RTL_FILES) $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/tb/models/*.v)) tb/window_tb.sv > $@

$(WINDOW_BINARY): $(WINDOW_LIST) $(addprefix $(ROOT)/,$(RTL_FILES)) $(ROOT)/tb/window_tb.sv
	@echo "building $@"
	@cd $(ROOT) && verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
	    --top-module window_tb -Mdir $(BUILD)/window -j $(THREADS) -f $(WINDOW_LIST) > $(BUILD)/window_build.log 2>&1 \
	    || { grep -E "%Error" $(BUILD)/window_build.log | head -n 20; exit 1; }

window: $(WINDOW_BINARY)
	@status=0; for latency in $(WINDOW_LATENCIES); do for case in $(WINDOW_CASES); do \
	    log=$(BUILD)/window_$$(echo $$case | tr / _)_lat$$latency.log; \
	    ( cd $(ROOT) && $(WINDOW_BINARY) +case=$$case +latency=$$latency ) > $$log 2>&1; \
	    grep -E "^ERROR" $$log | head -n 5; \
	    echo "window $$case latency $$latency: $$(grep -E '^BENCH' $$log | tail -n 1)"; \
	    grep -q "^BENCH PASS" $$log || status=1; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

four-state: $(addprefix four-state-,$(TESTS))

four-state-%: $(FILE_LIST)
	@test -n "$(FOUR_STATE_RUN)" || { echo "FOUR_STATE_RUN is not set, see $(SIMULATOR_MK)"; exit 1; }
	@cd $(ROOT) && /usr/bin/time -f "%e" -o $(BUILD)/$*.four_state.time \
	    $(call FOUR_STATE_RUN,$(FILE_LIST),gse_tb,$(SEED),+test=$* +seed=$(SEED) +period_ns=$(PERIOD_NS)) \
	    > $(BUILD)/$*.four_state.log 2>&1; \
	    grep -E "^(ERROR|FIGURE)" $(BUILD)/$*.four_state.log | head -n 20; \
	    echo "$*: $$(grep -E '^BENCH' $(BUILD)/$*.four_state.log | tail -n 1), $$(cat $(BUILD)/$*.four_state.time) s"; \
	    grep -q "^BENCH PASS" $(BUILD)/$*.four_state.log

clean:
	rm -rf $(BUILD)/verilator $(FILE_LIST) $(BUILD)/*.log $(BUILD)/*.time
