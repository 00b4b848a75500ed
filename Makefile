# ----------------------------------------------------------------------------
# Makefile
# Build, flow and sign-off targets of the unit
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3

export TMPDIR ?= /tmp

# The ASAP7 platform of OpenROAD-flow-scripts, which the scripts read too
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: all test ci signoff clean

all: place-top

include $(wildcard mk/*.mk)

# ============================================================================
# Checks run on every landing
# ============================================================================

test:
	bash .ci/run

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD)/*
