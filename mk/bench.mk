# ============================================================================
# bench.mk
# Verilator build and runs of the top-level bench
# ============================================================================

VERILATOR    ?= verilator
THREADS      ?= 8

BENCH_DIR    := build/bench
BENCH_OBJ    := $(BENCH_DIR)/obj
BENCH_BIN    := $(BENCH_OBJ)/fxu_tb
BENCH_PERIOD := 0.888

BENCH_RTL    := rtl/fxu_pkg.sv $(filter-out rtl/fxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := $(sort $(wildcard tb/models/*.sv))
BENCH_TB     := $(sort $(wildcard tb/fxu_tb_*.sv)) tb/fxu_tb.sv
BENCH_FILES  := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

# ----------------------------------------------------------------------------
# Runs and their plusargs
# ----------------------------------------------------------------------------

BENCH_RUNS   := workload latency sparse levels slots random1 random2 apb reset_core reset_apb reset_both protocol

BENCH_ARGS_random1 := +test=random +seed=1
BENCH_ARGS_random2 := +test=random +seed=2

bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1))

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
define bench_run
	@$(BENCH_BIN) $(call bench_args,$(1)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(1).log 2>&1; \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(1).log | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$(1).log; then \
	  echo "PASS $(1)"; \
	else \
	  echo "FAIL $(1): $(BENCH_DIR)/$(1).log"; grep 'BENCH FAIL' $(BENCH_DIR)/$(1).log | head -n 5; exit 1; \
	fi
endef

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

# ============================================================================
# Build
# ============================================================================

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module fxu_tb -j $(THREADS) -Mdir $(BENCH_OBJ) -o fxu_tb $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# ============================================================================
# Runs
# ============================================================================

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BIN)
	$(call bench_run,$*)

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	exit $$failed
