# ============================================================================
# synth.mk
# Synthesis of the slice and the top
# ============================================================================

YOSYS     ?= yosys
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

SYNTH_SLICE_DIR := build/fxu_slice
SYNTH_TOP_DIR   := build/fxu_top
SYNTH_WORK_DIR  := build/synth_work

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SYNTH_PERIOD_PS := 888
SYNTH_VT        := LVT RVT SLVT
SLVT_LIMIT_PCT  := 35

SYNTH_SETTINGS = CLOCK_PERIOD_PS=$(SYNTH_PERIOD_PS) VT_LIST='$(SYNTH_VT)'

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Each level takes its file list from its design file once that exists, and
# until then every file under rtl/, with the package first.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_DEFAULT := rtl/fxu_pkg.sv $(filter-out rtl/fxu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

SLICE_RTL := $(if $(wildcard designs/fxu_slice.json),$(call design_files,designs/fxu_slice.json),$(RTL_DEFAULT))
TOP_RTL   := $(if $(wildcard design.json),$(call design_files,design.json),$(RTL_DEFAULT))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The .hash file holds the digest of the stage's inputs and settings, and is
# rewritten only when that digest changes, so that a touched but unchanged
# input leaves the netlist alone.
synth_hash = mkdir -p $(@D) && \
  { sha256sum $(filter-out FORCE,$^) && echo "$(1)"; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The netlist is written last, so a failed run leaves the previous one in
# place for the later stages, older than the stamp and rebuilt next time.
# $(call synth_run,design,rtl,black boxes)
synth_run = mkdir -p $(@D)/logs && \
  env TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) DESIGN=$(1) RTL_FILES='$(2)' BLACK_BOXES='$(3)' \
    OUT_DIR=$(@D) WORK_DIR=$(SYNTH_WORK_DIR)/$(1) $(SYNTH_SETTINGS) \
    $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1 || \
  { tail -n 30 $(@D)/logs/1_synth.log; echo "FAILED: synthesis of $(1), see $(@D)/logs/1_synth.log"; exit 1; }

# $(call synth_count,level folders,report)
synth_count = $(PYTHON) scripts/cell_count.py $(1) --max-slvt $(SLVT_LIMIT_PCT) --output $(2) || \
  { rm -f $@; exit 1; }

.PHONY: FORCE synth-slice synth-top cell-count
FORCE:

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

synth-slice: $(SYNTH_SLICE_DIR)/1_synth.v

$(SYNTH_SLICE_DIR)/1_synth.hash: $(SLICE_RTL) flow/synth.tcl FORCE
	@$(call synth_hash,$(SYNTH_SETTINGS))
$(SYNTH_SLICE_DIR)/1_synth.v: $(SYNTH_SLICE_DIR)/1_synth.hash
	$(call synth_run,fxu_slice,$(SLICE_RTL),)
	$(call synth_count,$(@D),$(@D)/cell_count.txt)

# ----------------------------------------------------------------------------
# Top, with the slice as a black box
# ----------------------------------------------------------------------------

synth-top: $(SYNTH_TOP_DIR)/1_synth.v

$(SYNTH_TOP_DIR)/1_synth.hash: $(TOP_RTL) flow/synth.tcl FORCE
	@$(call synth_hash,$(SYNTH_SETTINGS))
$(SYNTH_TOP_DIR)/1_synth.v: $(SYNTH_TOP_DIR)/1_synth.hash
	$(call synth_run,fxu_top,$(TOP_RTL),fxu_slice)
	$(call synth_count,$(@D),$(@D)/cell_count.txt)

# ----------------------------------------------------------------------------
# Cells of both levels, each slice copy counted
# ----------------------------------------------------------------------------

cell-count: $(SYNTH_SLICE_DIR)/1_synth.v $(SYNTH_TOP_DIR)/1_synth.v
	$(PYTHON) scripts/cell_count.py $(SYNTH_SLICE_DIR) $(SYNTH_TOP_DIR) \
	  --max-slvt $(SLVT_LIMIT_PCT) --output $(SYNTH_TOP_DIR)/cell_count_levels.txt
