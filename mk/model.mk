# =============================================================================
# model.mk
# Murphi protocol models, checked with rumur
# =============================================================================

BUILD       ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_SRC   := model/murphi
RUMUR       ?= rumur
MODEL_CC    ?= cc -std=c11 -O2 -mcx16
MODEL_LIMIT ?= 300

# Variant settings, applied to the constants of the model source
MODEL_FIXES := FIX_INFLIGHT=true FIX_CLEAR=true FIX_TAG=true FIX_RING=true

merge.source                          := merge
exchange_base_fixed.settings          := DUPLICATE=false $(MODEL_FIXES)
exchange_eco_fixed.settings           := DUPLICATE=false $(MODEL_FIXES) ECO=true
exchange_base_fixed_duplicate.settings := PROBED_CHIPS=0 PIPE_DEPTH=1 $(MODEL_FIXES)
exchange_eco_fixed_duplicate.settings  := PROBED_CHIPS=0 PIPE_DEPTH=1 $(MODEL_FIXES) ECO=true

# Protocol as stated, and one variant per fault with the other fixes applied
MODEL_FAULTS := duplicate last flit merged|flit of a live frontier dropped|level end on an image of another frontier|probe reads the image of another frontier|deadlock
exchange_base.settings           :=
exchange_base.expect             := $(MODEL_FAULTS)
exchange_eco.settings            := ECO=true
exchange_eco.expect              := $(MODEL_FAULTS)
exchange_base_ring.settings      := DUPLICATE=false FIX_INFLIGHT=true FIX_CLEAR=true FIX_TAG=true
exchange_base_ring.expect        := deadlock
exchange_base_clear.settings     := DUPLICATE=false FIX_INFLIGHT=true FIX_TAG=true FIX_RING=true
exchange_base_clear.expect       := level end on an image of another frontier|probe reads the image of another frontier
exchange_base_inflight.settings  := DUPLICATE=false FIX_CLEAR=true FIX_RING=true
exchange_base_inflight.expect    := flit of a live frontier dropped
exchange_base_tag.settings       := PROBED_CHIPS=0 PIPE_DEPTH=1 FIX_INFLIGHT=true FIX_CLEAR=true FIX_RING=true
exchange_base_tag.expect         := duplicate last flit merged

MODEL_PASS := merge exchange_base_fixed exchange_eco_fixed \
              exchange_base_fixed_duplicate exchange_eco_fixed_duplicate
MODEL_FAIL := exchange_base exchange_eco exchange_base_ring exchange_base_clear \
              exchange_base_inflight exchange_base_tag

# sed expression that sets one constant, KEY=VALUE
model_set = -e 's/^\(  $(firstword $(subst =, ,$(1))) *: *\)[a-z0-9]*;/\1$(lastword $(subst =, ,$(1)));/'

# Generate, compile and run one variant: $(1) name, $(2) expected fault or empty
define model_run
	@set -e; \
	name=$(1); dir=$(MODEL_BUILD); \
	cp $(MODEL_SRC)/$(or $($(1).source),exchange).m $$dir/$$name.m; \
	$(if $(strip $($(1).settings)),sed -i $(foreach s,$($(1).settings),$(call model_set,$(s))) $$dir/$$name.m;) \
	for s in $($(1).settings); do \
	  grep -q "^  $${s%%=*} *: *$${s#*=};" $$dir/$$name.m || { echo "$$name: setting $$s not applied"; exit 1; }; \
	done; \
	$(RUMUR) --quiet $$dir/$$name.m --output $$dir/$$name.c; \
	$(MODEL_CC) -o $$dir/$$name $$dir/$$name.c -lpthread; \
	start=$$(date +%s.%N); \
	rc=0; timeout $(MODEL_LIMIT) $$dir/$$name > $$dir/$$name.log 2>&1 || rc=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' $$dir/$$name.log | tail -1); \
	if [ $$rc -eq 124 ]; then result="TIMEOUT"; \
	elif [ -z "$$states" ]; then result="CRASH"; \
	elif [ -z "$(2)" ]; then \
	  if [ $$rc -eq 0 ] && grep -q "No error found" $$dir/$$name.log; then result="PASS"; else result="FAIL"; fi; \
	else \
	  if [ $$rc -ne 0 ] && grep -Eq "$(2)" $$dir/$$name.log; then result="COUNTEREXAMPLE"; else result="FAIL"; fi; \
	fi; \
	fault=$$(grep -Eo "$(MODEL_FAULTS)" $$dir/$$name.log | head -1); \
	printf '%-32s %-15s %12s states %8.1f s  %s\n' $$name $$result "$$states" $$seconds "$$fault" | tee -a $$dir/summary.txt; \
	case $$result in PASS|COUNTEREXAMPLE) ;; *) exit 1 ;; esac

endef

.PHONY: model
model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found"; exit 1; }
	rm -rf $(MODEL_BUILD)
	mkdir -p $(MODEL_BUILD)
	$(foreach v,$(MODEL_PASS),$(call model_run,$(v),))
	$(foreach v,$(MODEL_FAIL),$(call model_run,$(v),$($(v).expect)))
	@echo "model: every variant finished as expected"
