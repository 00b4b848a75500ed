# ============================================================================
# checks_extra.mk
# Reset X check, flat timing, SLVT share and spread drop
# ============================================================================

.PHONY: xcheck xcheck-rtl flat-timing slvt-share slvt-share-unit ir-spread

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

XCHECK_DIR := build/xcheck

# Icarus Verilog 13 cannot compile the RTL itself (a variable index on an
# outer dimension of a packed array), so the check runs on the RTL as
# Yosys-slang elaborates it. xcheck-rtl lists the constructs that stop it.
xcheck:
	$(PYTHON) scripts/xcheck.py --frontend elaborated --work $(XCHECK_DIR)

xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --frontend rtl --work $(XCHECK_DIR)

# ----------------------------------------------------------------------------
# Flat timing of the top with every slice
# ----------------------------------------------------------------------------

TOP_NETLIST    ?= build/fxu_top/1_synth.v
SLICE_NETLIST  ?= build/fxu_slice/1_synth.v
TOP_SPEF       ?=
SLICE_SPEF     ?=
TIMING_CORNERS ?= slow fast
FLAT_SDC       ?= constraints/fxu_top.func.sdc
FLAT_PATHS     ?= 10
FLAT_THREADS   ?= 2
FLAT_DIR       := build/flat_timing

# PARASITICS=none times the netlists without wire parasitics, which is only
# good for a trial before routing
PARASITICS ?= spef

flat_parasitics = $(if $(filter none,$(PARASITICS)),--no-parasitics,\
  $(if $(TOP_SPEF),--top-spef $(TOP_SPEF)) $(if $(SLICE_SPEF),--slice-spef $(SLICE_SPEF)))

# Before the top is routed, its placed netlist and the placement estimate
# of its parasitics stand in for the routed ones. flat-timing does not
# rebuild them, so write them first with the chain's thread count:
#   make build/fxu_top/4_place.spef THREADS=8
#   make flat-timing TOP_NETLIST=build/fxu_top/4_place.v TOP_SPEF=build/fxu_top/4_place.spef ...
build/fxu_top/4_place.spef: build/fxu_top/4_place.odb flow/estimate.tcl
	env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) BLOCK_LIB_SLOW=build/fxu_slice/fxu_slice_slow.lib \
	  INPUT=$< NETLIST=build/fxu_top/4_place.v SPEF=$@ \
	  $(OPENROAD) -no_init -exit flow/estimate.tcl > build/fxu_top/logs/4_place_estimate.log 2>&1

flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(TOP_NETLIST) --slice-netlist $(SLICE_NETLIST) \
	  $(flat_parasitics) --sdc $(FLAT_SDC) --corners $(TIMING_CORNERS) --paths $(FLAT_PATHS) \
	  --threads $(FLAT_THREADS) --work $(FLAT_DIR)

# ----------------------------------------------------------------------------
# SLVT share of a database and of the unit
# ----------------------------------------------------------------------------

SLVT_DB ?= build/fxu_slice/4_place.odb

slvt-share:
	$(OPENROAD) -python -exit scripts/slvt_share.py --odb $(SLVT_DB) --max-slvt $(SLVT_LIMIT_PCT)

# The slice, the top and the unit of eight slices and the top, each held to
# the limit. The top's own cells come from its database, where the slices
# are macros.
SLVT_SLICE_DB     ?= build/fxu_slice/6_final.odb
SLVT_TOP_DB       ?= build/fxu_top/6_final.odb
SLVT_SLICE_COPIES := 8

slvt-share-unit:
	$(OPENROAD) -python -exit scripts/slvt_share.py --level $(SLVT_SLICE_DB) $(SLVT_SLICE_COPIES) \
	  --level $(SLVT_TOP_DB) 1 --max-slvt $(SLVT_LIMIT_PCT)

# ----------------------------------------------------------------------------
# Static drop with the slices' current spread along their pins
# ----------------------------------------------------------------------------

IR_DB        ?= build/fxu_top/6_final.odb
IR_POWER     ?= build/signoff/fxu_top/power/instances.tsv
IR_BLOCK_RUN ?= build/signoff/fxu_slice/report.json
IR_LIMITS    ?= signoff/fxu_top.limits.toml
IR_PIECES    ?= 16
IR_SUPPLY    ?= 0.7
IR_DIR       := build/ir_spread

# The top's cells take their power from the top's sign-off run, and each
# slice its power and its own drop from the slice's run. The limit is the
# top's.
ir_block_figures = $(PYTHON) -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
  print(f["power_mw"] / 1000.0, f["ir_drop_pct"])' $(IR_BLOCK_RUN)
ir_limit = $(PYTHON) -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' \
  $(IR_LIMITS)

ir-spread:
	figures=$$($(ir_block_figures)) && limit=$$($(ir_limit)) && \
	env THREADS=1 FLOW_HOME=$(FLOW_HOME) ODB=$(IR_DB) POWER=$(IR_POWER) BLOCKS="fxu_slice $$figures" \
	  PIECES=$(IR_PIECES) SUPPLY=$(IR_SUPPLY) LIMIT_PCT=$$limit OUTPUT_DIR=$(IR_DIR) \
	  $(OPENROAD) -no_init -exit -threads 1 scripts/ir_spread.tcl
