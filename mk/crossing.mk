# ============================================================================
# crossing.mk
# Register crossing test with late-resolving synchronizers
# ============================================================================

VERILATOR        ?= verilator
PYTHON           ?= python3
BUILD            ?= build

CROSSING_DIR     := $(BUILD)/crossing
CROSSING_THREADS ?= 4
CROSSING_SEEDS   ?= 1 2 3 4
CROSSING_TRIALS  ?= 400

# Tree whose RTL, fxu_apb included, is held to the test (make crossing-design
# CROSSING_ROOT=../other-tree). The race case always runs on this tree's RTL.
CROSSING_ROOT    ?= .
CROSSING_BENCH   := tests/crossing/fxu_sync.sv tests/crossing/fxu_crossing_tb.sv
CROSSING_MODELS  := $(sort $(wildcard tb/models/*.sv))
CROSSING_RACE    := tests/cases/fxu_apb_reset_race.sv

# Files of the top from a tree's design file, without the synchronizer and
# the APB slave: $(call crossing_rtl,root)
crossing_rtl = $(addprefix $(1)/,$(filter-out rtl/fxu_sync.sv rtl/fxu_apb.sv,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)))

# $(call crossing_build,folder,files)
crossing_build = mkdir -p $(1) && \
  $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module fxu_crossing_tb -j $(CROSSING_THREADS) -Mdir $(1)/obj -o fxu_crossing_tb $(2) \
    > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; echo "crossing: build failed, see $(1)/build.log"; exit 1; }

# Runs every seed and prints one line each: $(call crossing_runs,folder)
crossing_runs = for seed in $(CROSSING_SEEDS); do \
    log=$(1)/seed_$$seed.log; \
    $(1)/obj/fxu_crossing_tb +seed=$$seed +trials=$(CROSSING_TRIALS) > $$log 2>&1; \
    last=$$(grep '^CROSSING \(PASS\|FAIL [0-9]* errors\)' $$log | tail -n 1); \
    echo "seed $$seed: $${last:-no verdict, see $$log}"; \
  done

.PHONY: crossing-test crossing-race crossing-design

crossing-test: crossing-race crossing-design

# ----------------------------------------------------------------------------
# Crossing before the fix: every seed must find the race
# ----------------------------------------------------------------------------

crossing-race:
	@$(call crossing_build,$(CROSSING_DIR)/race,$(call crossing_rtl,.) $(CROSSING_RACE) $(CROSSING_MODELS) $(CROSSING_BENCH))
	@$(call crossing_runs,$(CROSSING_DIR)/race) | tee $(CROSSING_DIR)/race/summary.txt
	@grep -q 'no verdict' $(CROSSING_DIR)/race/summary.txt && { echo "crossing-race: a run ended without a verdict"; exit 1; } || true
	@! grep -q 'CROSSING PASS' $(CROSSING_DIR)/race/summary.txt || \
	  { echo "crossing-race: FAIL, the crossing before the fix passed a seed"; exit 1; }
	@grep -h '^CROSSING FAIL trial' $(CROSSING_DIR)/race/seed_*.log | head -n 6
	@echo "crossing-race: the crossing before the fix fails every seed, as expected"

# ----------------------------------------------------------------------------
# Crossing of the design: every seed must pass
# ----------------------------------------------------------------------------

crossing-design:
	@$(call crossing_build,$(CROSSING_DIR)/design,$(call crossing_rtl,$(CROSSING_ROOT)) $(CROSSING_ROOT)/rtl/fxu_apb.sv $(CROSSING_MODELS) $(CROSSING_BENCH))
	@$(call crossing_runs,$(CROSSING_DIR)/design) | tee $(CROSSING_DIR)/design/summary.txt
	@if [ $$(grep -c 'CROSSING PASS' $(CROSSING_DIR)/design/summary.txt) -ne $(words $(CROSSING_SEEDS)) ]; then \
	  grep -h '^CROSSING FAIL trial' $(CROSSING_DIR)/design/seed_*.log | head -n 6; \
	  echo "crossing-design: FAIL on $(CROSSING_ROOT)/rtl/fxu_apb.sv"; exit 1; fi
	@echo "crossing-design: $(CROSSING_ROOT)/rtl/fxu_apb.sv passes every seed"
