# ============================================================================
# signoff.mk
# Whole rebuild and sign-off of both levels
# ============================================================================

SIGNOFF_LOG := $(BUILD)/signoff.log

# Every level is built as far as its flow goes, then the machine's signoff
# judges each level and the project's own checks run. A step that fails is
# reported and the rest still run, and the target fails if any step failed.
SIGNOFF_STEPS := \
  "gds-slice abstract-slice" \
  "gds-top" \
  "signoff-slice" \
  "signoff-top" \
  "check-floorplan-slice check-scan-slice scan-shift-slice" \
  "check-floorplan-top scan-top check-scan-top scan-shift-top" \
  "xcheck" \
  "slvt-share-unit" \
  "ir-spread" \
  "flat-timing TOP_NETLIST=build/fxu_top/6_final.v TOP_SPEF=build/fxu_top/6_final.spef \
    SLICE_NETLIST=build/fxu_slice/6_final.v SLICE_SPEF=build/fxu_slice/6_final.spef"

.PHONY: signoff-slice signoff-top

signoff:
	@mkdir -p $(BUILD)
	@rm -f $(SIGNOFF_LOG)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== make $$step" | tee -a $(SIGNOFF_LOG); \
	  if $(MAKE) --no-print-directory THREADS=$(THREADS) $$step >> $(SIGNOFF_LOG) 2>&1; then \
	    echo "=== passed: $$step" | tee -a $(SIGNOFF_LOG); \
	  else \
	    echo "=== FAILED: $$step" | tee -a $(SIGNOFF_LOG); \
	    failed=1; \
	  fi; \
	done; \
	grep -h "^SIGNOFF" $(BUILD)/signoff/fxu_slice.out $(BUILD)/signoff/fxu_top.out 2>/dev/null; \
	exit $$failed

signoff-slice:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/fxu_slice.toml > $(BUILD)/signoff/fxu_slice.out 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff/fxu_slice.out; exit $$status

signoff-top:
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/fxu_top.toml > $(BUILD)/signoff/fxu_top.out 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff/fxu_top.out; exit $$status
