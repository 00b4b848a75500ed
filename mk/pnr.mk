# ============================================================================
# pnr.mk
# Floorplan, power grid, placement and slice views
# ============================================================================

THREADS   ?= 8
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow

SLICE_DIR     := build/fxu_slice
TOP_DIR       := build/fxu_top
SLICE_NETLIST ?= $(SLICE_DIR)/1_synth.v
TOP_NETLIST   ?= $(TOP_DIR)/1_synth.v
SLICE_SDC     ?= $(firstword $(wildcard constraints/fxu_slice.flow.sdc) constraints/fxu_slice.func.sdc)
TOP_SDC       ?= $(firstword $(wildcard constraints/fxu_top.flow.sdc) constraints/fxu_top.func.sdc)

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Floorplan. SLICE_OUTLINE ("width height" in um) freezes the derived outline.
UTILIZATION            := 0.48
HOLD_BUFFERS_PER_INPUT := 5
SLICE_LOGIC_CHANNEL    := 20
SLICE_MIN_BAND         := 20
SLICE_MOUTH_DEPTH      := 4
SLICE_OUTLINE          ?= 130.032 144.180
MACRO_HALO             := 1.08 0.54
TAP_DISTANCE           := 25
TOP_HUB_WIDTH          := 80
TOP_EAST_WIDTH         := 25
TOP_CHANNEL            := 12

# Power grid
SLICE_STRAP_PITCH      := 4.32
TOP_STRAP_PITCH        := 10.8
PIN_STRAP_MARGIN       := 0.1

# Placement
SLICE_ROUTING_LAYERS   := M2-M5
TOP_ROUTING_LAYERS     := M2-M7
PLACE_DENSITY          := 0.60
SLICE_PLACE_OVERFLOW   := 0.1
# The top's global placement stops at 0.3, since the free cells in the
# strips between the slices diverge below it (run 39). Run 37 ended each
# region at 0.3 as well, and legalization packed the overlap left into
# bins of up to 95% (runs/place_top.rst, section 29), so the regions'
# cells spread on to 0.1 afterwards with the free cells held.
TOP_PLACE_OVERFLOW     := 0.3
TOP_REGION_OVERFLOW    := 0.1
# Routability-driven placement inflates the cells of congested bins and
# raises the target density to make room. Inside an exclusive region the
# cells cannot leave, and the search region's target rose from 0.60 to
# 0.92, which packed it (run 38, stopped in placement). The top caps it.
TOP_ROUTABILITY_DENSITY := 0.70
# Scan enable tree built by location before repair: leaf bin in um, loads
# a buffer
TOP_SCAN_ENABLE_BUFFER := BUFx4_ASAP7_75t_L
TOP_SCAN_ENABLE_BIN    := 15
TOP_SCAN_ENABLE_FANOUT := 48
# Overflow below which the timing-driven placement keeps its repair; at 0
# it never does, and the repair after legalization does the buffering.
TOP_KEEP_RESIZE_OVERFLOW := 0
# The regions are sized for their synthesized cells, and the clock, hold and
# repair buffers that join them later fill them further: in run 36 the
# search region grew from 63.5% after placement to 72.6% at global route
# and the middle stage's from 70.9% to 80.8%, and the detailed router did
# not converge (runs/place_top.rst, section 28).
SEARCH_REGION_DENSITY  := 0.50
STAGE_REGION_DENSITY   := 0.35
# Free column in um between the hub's regions and the slices, where the
# hub's unlabelled cells and the buffers of its outgoing wires stand
TOP_HUB_FREE_WIDTH     := 8
# West-edge span of the receive pins, 0.15 um a pin for its 525 pins
RX_PIN_SPAN            := 78
# The stage regions' own target density at placement, below PLACE_DENSITY,
# so that their cells fill the regions evenly and leave room in every bin
# for the clock stage's tree and hold buffers (flow/place_top.tcl).
STAGE_SPREAD_DENSITY   := 0.45

# Clock tree and repair. Margins are in ps, the unit that the constraints set.
CTS_ROOT_BUFFER        := BUFx12_ASAP7_75t_L
CTS_GATE_MASTER        := ICGx4_ASAP7_75t_L
CTS_GATE_SINKS         := 12
CTS_BUFFERS            := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_CLUSTER_SIZE       := 12
CTS_CLUSTER_DIAMETER   := 20
SETUP_MARGIN           := 10
HOLD_MARGIN            := 15
REPAIR_TNS             := 50

# Routing. The routed slice read 18 ps worse than its global-route estimate.
LAYER_ADJUSTMENT       := 0.25
# Pins a net at most after the slice's global-route repair
SLICE_MAX_FANOUT       := 48
TOP_ROUTE_ITERATIONS   := 10
# The top's global-route stage: M6 and M7 over the slices hold no cell pins
# (flow/groute_top.tcl), and its overflow passes are short once M6 has room.
TOP_UPPER_LAYERS       := M6 M7
TOP_UPPER_ADJUSTMENT   := 0.10
TOP_GROUTE_ITERATIONS  := 30
# Rounds of slew and load repair in the top's global-route stage, each on
# the nets still near or over a limit once the last round's buffers are
# legalized (run 42 left 134 pins over the slew limit after one round)
TOP_SLEW_ROUNDS        := 4
TOP_ROUTE_HOLD_MARGIN  := 5
# Extra hold margin of the scan inputs in that stage, and the window about
# their mean within which port registers' clock arrivals are left alone
# there (flow/groute_top.tcl, flow/clock_rebalance.tcl; sign-off allows
# 44.4 ps)
TOP_SCAN_HOLD_MARGIN   := 20
TOP_PORT_REGISTER_WINDOW := 20
# Rounds of port-register moves there; 0 reads the arrivals only
TOP_PORT_REGISTER_ROUNDS := 0
# Rounds of that stage's tap balance, and the first guess of the delay that
# one root-buffer cell behind a tap adds (later rounds use what each tap's
# buffers gave). With 0 the stage reads the taps only: run 45's first
# round moved taps that it had not changed by up to 69 ps on the next
# reading, so the global route's estimate of the clock does not hold from
# one route to the next (runs/place_top.rst, section 52).
TOP_TAP_ROUNDS         := 0
TOP_TAP_STEP           := 20
# Horizontal layers below M6 blocked in the strips between the slices and
# the die's north and south edges
TOP_STRIP_LAYERS       := M2 M4
ROUTE_SETUP_MARGIN     := 40

FLOORPLAN_SETTINGS = UTILIZATION=$(UTILIZATION) HOLD_BUFFERS_PER_INPUT=$(HOLD_BUFFERS_PER_INPUT) \
  SLICE_LOGIC_CHANNEL=$(SLICE_LOGIC_CHANNEL) SLICE_MIN_BAND=$(SLICE_MIN_BAND) \
  SLICE_MOUTH_DEPTH=$(SLICE_MOUTH_DEPTH) \
  SLICE_OUTLINE='$(SLICE_OUTLINE)' MACRO_HALO='$(MACRO_HALO)' TAP_DISTANCE=$(TAP_DISTANCE) \
  TOP_HUB_WIDTH=$(TOP_HUB_WIDTH) TOP_EAST_WIDTH=$(TOP_EAST_WIDTH) TOP_CHANNEL=$(TOP_CHANNEL)
PDN_SETTINGS = SLICE_STRAP_PITCH=$(SLICE_STRAP_PITCH) TOP_STRAP_PITCH=$(TOP_STRAP_PITCH) \
  PIN_STRAP_MARGIN=$(PIN_STRAP_MARGIN)
CTS_SETTINGS = CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS='$(CTS_BUFFERS)' \
  CTS_GATE_MASTER=$(CTS_GATE_MASTER) CTS_GATE_SINKS=$(CTS_GATE_SINKS) \
  CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) \
  SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) REPAIR_TNS=$(REPAIR_TNS)
ROUTE_SETTINGS = ROUTE_SETUP_MARGIN=$(ROUTE_SETUP_MARGIN) SETUP_MARGIN=$(SETUP_MARGIN) \
  HOLD_MARGIN=$(HOLD_MARGIN) LAYER_ADJUSTMENT=$(LAYER_ADJUSTMENT)

PNR_ENV = env THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(FLOORPLAN_SETTINGS)
PNR_SCRIPTS = flow/common.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's .hash holds the digest of its inputs and settings, and is
# rewritten only when that digest changes, so a rebuilt but identical input
# leaves the later stages alone.
pnr_hash = mkdir -p $(@D)/logs && \
  { sha256sum $(filter-out FORCE,$^) && echo "$(1)"; } | sha256sum > $@.$$$$ && \
  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

# $(call pnr_run,script,log,environment)
pnr_run = rm -f $@ && $(PNR_ENV) $(3) $(OPENROAD) -no_init -exit -threads $(THREADS) $(1) > $(2) 2>&1 || \
  { tail -n 30 $(2); echo "FAILED: $(1), see $(2)"; exit 1; }

.PHONY: FORCE floorplan-slice pdn-slice place-slice cts-slice groute-slice route-slice eco-slice final-slice gds-slice \
  abstract-slice floorplan-top pdn-top place-top \
  check-floorplan-slice check-floorplan-top
FORCE:

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

floorplan-slice: $(SLICE_DIR)/2_floorplan.odb
pdn-slice: $(SLICE_DIR)/3_pdn.odb
place-slice: $(SLICE_DIR)/4_place.odb
abstract-slice: $(SLICE_DIR)/fxu_slice.lef $(SLICE_DIR)/fxu_slice_slow.lib \
  $(SLICE_DIR)/fxu_slice_typical.lib $(SLICE_DIR)/fxu_slice_fast.lib

$(SLICE_DIR)/2_floorplan.hash: $(SLICE_NETLIST) flow/floorplan.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(FLOORPLAN_SETTINGS))
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/2_floorplan.hash
	$(call pnr_run,flow/floorplan.tcl,$(SLICE_DIR)/logs/2_floorplan.log,\
	  DESIGN=fxu_slice NETLIST=$(SLICE_NETLIST) OUTPUT=$@)

$(SLICE_DIR)/3_pdn.hash: $(SLICE_DIR)/2_floorplan.odb flow/pdn.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(PDN_SETTINGS))
$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/3_pdn.hash
	$(call pnr_run,flow/pdn.tcl,$(SLICE_DIR)/logs/3_pdn.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/2_floorplan.odb OUTPUT=$@ $(PDN_SETTINGS))

$(SLICE_DIR)/4_place.hash: $(SLICE_DIR)/3_pdn.odb $(SLICE_SDC) flow/place.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,PLACE_DENSITY=$(PLACE_DENSITY) $(SLICE_PLACE_OVERFLOW) $(SLICE_ROUTING_LAYERS) $(THREADS))
$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_place.hash
	$(call pnr_run,flow/place.tcl,$(SLICE_DIR)/logs/4_place.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/3_pdn.odb OUTPUT=$@ SDC=$(SLICE_SDC) \
	  ROUTING_LAYERS=$(SLICE_ROUTING_LAYERS) REPORTS=$(SLICE_DIR)/reports PLACE_DENSITY=$(PLACE_DENSITY) \
	  PLACE_OVERFLOW=$(SLICE_PLACE_OVERFLOW))

cts-slice: $(SLICE_DIR)/5_cts.odb
groute-slice: $(SLICE_DIR)/6_groute.odb
route-slice: $(SLICE_DIR)/6_route.odb
eco-slice: $(SLICE_DIR)/6_eco.odb
final-slice: $(SLICE_DIR)/6_final.odb
gds-slice: $(SLICE_DIR)/6_final.gds

SLICE_CTS_INPUT ?= $(SLICE_DIR)/4_scan.odb

$(SLICE_DIR)/5_cts.hash: $(SLICE_CTS_INPUT) $(SLICE_SDC) flow/cts.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(CTS_SETTINGS) $(THREADS))
$(SLICE_DIR)/5_cts.odb: $(SLICE_DIR)/5_cts.hash
	$(call pnr_run,flow/cts.tcl,$(SLICE_DIR)/logs/5_cts.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_CTS_INPUT) OUTPUT=$@ SDC=$(SLICE_SDC) \
	  REPORTS=$(SLICE_DIR)/reports $(CTS_SETTINGS))

$(SLICE_DIR)/6_groute.hash: $(SLICE_DIR)/5_cts.odb $(SLICE_SDC) flow/groute.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(ROUTE_SETTINGS) $(SLICE_ROUTING_LAYERS) MAX_FANOUT=$(SLICE_MAX_FANOUT) $(THREADS))
$(SLICE_DIR)/6_groute.odb: $(SLICE_DIR)/6_groute.hash
	$(call pnr_run,flow/groute.tcl,$(SLICE_DIR)/logs/6_groute.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/5_cts.odb OUTPUT=$@ SDC=$(SLICE_SDC) \
	  ROUTING_LAYERS=$(SLICE_ROUTING_LAYERS) REPORTS=$(SLICE_DIR)/reports $(ROUTE_SETTINGS) \
	  MAX_FANOUT=$(SLICE_MAX_FANOUT))

$(SLICE_DIR)/6_route.hash: $(SLICE_DIR)/6_groute.odb flow/droute.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(SLICE_ROUTING_LAYERS) $(THREADS))
$(SLICE_DIR)/6_route.odb: $(SLICE_DIR)/6_route.hash
	$(call pnr_run,flow/droute.tcl,$(SLICE_DIR)/logs/6_route.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/6_groute.odb OUTPUT=$@ \
	  ROUTING_LAYERS=$(SLICE_ROUTING_LAYERS) REPORTS=$(SLICE_DIR)/reports)

$(SLICE_DIR)/6_eco.hash: $(SLICE_DIR)/6_route.odb $(SLICE_SDC) flow/eco.tcl flow/extract.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(ROUTE_SETTINGS) $(SLICE_ROUTING_LAYERS) $(THREADS))
$(SLICE_DIR)/6_eco.odb: $(SLICE_DIR)/6_eco.hash
	$(call pnr_run,flow/extract.tcl,$(SLICE_DIR)/logs/6_eco_extract.log,\
	  INPUT=$(SLICE_DIR)/6_route.odb OUTPUT=$(SLICE_DIR)/6_route.spef)
	$(call pnr_run,flow/eco.tcl,$(SLICE_DIR)/logs/6_eco.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/6_route.odb SPEF=$(SLICE_DIR)/6_route.spef OUTPUT=$@ \
	  SDC=$(SLICE_SDC) REPORTS=$(SLICE_DIR)/reports $(ROUTE_SETTINGS))

$(SLICE_DIR)/6_final.hash: $(SLICE_DIR)/6_eco.odb $(SLICE_SDC) flow/final.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,)
$(SLICE_DIR)/6_final.odb: $(SLICE_DIR)/6_final.hash
	$(call pnr_run,flow/final.tcl,$(SLICE_DIR)/logs/6_final.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_DIR)/6_eco.odb OUTPUT=$@ SDC=$(SLICE_SDC) \
	  REPORTS=$(SLICE_DIR)/reports)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.odb
	$(call gds_run,fxu_slice,$(SLICE_DIR))

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock-to-output. The views come from the final database
# and its parasitics; SLICE_ABSTRACT_SOURCE can name an earlier database with
# a clock tree, whose parasitics are then estimated, to start the top early.
SLICE_ABSTRACT_SOURCE ?= $(SLICE_DIR)/6_final.odb
SLICE_ABSTRACT_SPEF = $(if $(filter %6_final.odb,$(SLICE_ABSTRACT_SOURCE)),$(SLICE_DIR)/6_final.spef)

$(SLICE_DIR)/abstract.hash: $(SLICE_ABSTRACT_SOURCE) $(SLICE_SDC) flow/abstract.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(SLICE_ABSTRACT_SPEF))
$(SLICE_DIR)/fxu_slice_%.lib: $(SLICE_DIR)/abstract.hash
	$(call pnr_run,flow/abstract.tcl,$(SLICE_DIR)/logs/abstract_$*.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_ABSTRACT_SOURCE) SPEF=$(SLICE_ABSTRACT_SPEF) SDC=$(SLICE_SDC) \
	  CORNER=$* OUTPUT=$@)
$(SLICE_DIR)/fxu_slice.lef: $(SLICE_DIR)/abstract.hash
	$(call pnr_run,flow/abstract.tcl,$(SLICE_DIR)/logs/abstract_lef.log,\
	  DESIGN=fxu_slice INPUT=$(SLICE_ABSTRACT_SOURCE) CORNER=none OUTPUT=$@)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_VIEWS = BLOCK_LEF=$(SLICE_DIR)/fxu_slice.lef BLOCK_LIB_SLOW=$(SLICE_DIR)/fxu_slice_slow.lib

floorplan-top: $(TOP_DIR)/2_floorplan.odb
pdn-top: $(TOP_DIR)/3_pdn.odb
place-top: $(TOP_DIR)/4_place.odb

$(TOP_DIR)/2_floorplan.hash: $(TOP_NETLIST) $(SLICE_DIR)/fxu_slice.lef $(SLICE_DIR)/fxu_slice_slow.lib \
  flow/floorplan.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(FLOORPLAN_SETTINGS))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.hash
	$(call pnr_run,flow/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log,\
	  DESIGN=fxu_top NETLIST=$(TOP_NETLIST) OUTPUT=$@ $(TOP_VIEWS))

$(TOP_DIR)/3_pdn.hash: $(TOP_DIR)/2_floorplan.odb flow/pdn.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(PDN_SETTINGS))
$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.hash
	$(call pnr_run,flow/pdn.tcl,$(TOP_DIR)/logs/3_pdn.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/2_floorplan.odb OUTPUT=$@ $(PDN_SETTINGS) $(TOP_VIEWS))

$(TOP_DIR)/4_place.hash: $(TOP_DIR)/3_pdn.odb $(TOP_SDC) flow/place_top.tcl flow/top_route.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,PLACE_DENSITY=$(PLACE_DENSITY) $(TOP_PLACE_OVERFLOW) $(TOP_REGION_OVERFLOW) $(TOP_ROUTABILITY_DENSITY) \
	  KEEP_RESIZE_OVERFLOW=$(TOP_KEEP_RESIZE_OVERFLOW) $(SEARCH_REGION_DENSITY) HUB_FREE_WIDTH=$(TOP_HUB_FREE_WIDTH) \
	  $(TOP_SCAN_ENABLE_BUFFER) $(TOP_SCAN_ENABLE_BIN) $(TOP_SCAN_ENABLE_FANOUT) $(STAGE_REGION_DENSITY) STAGE_SPREAD_DENSITY=$(STAGE_SPREAD_DENSITY) \
	  RX_PIN_SPAN=$(RX_PIN_SPAN) $(TOP_ROUTING_LAYERS) $(TOP_ROUTE_ITERATIONS) $(THREADS))
$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.hash
	$(call pnr_run,flow/place_top.tcl,$(TOP_DIR)/logs/4_place.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/3_pdn.odb OUTPUT=$@ SDC=$(TOP_SDC) \
	  ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) REPORTS=$(TOP_DIR)/reports PLACE_DENSITY=$(PLACE_DENSITY) \
	  PLACE_OVERFLOW=$(TOP_PLACE_OVERFLOW) REGION_OVERFLOW=$(TOP_REGION_OVERFLOW) \
	  ROUTABILITY_DENSITY=$(TOP_ROUTABILITY_DENSITY) KEEP_RESIZE_OVERFLOW=$(TOP_KEEP_RESIZE_OVERFLOW) \
	  SCAN_ENABLE_BUFFER=$(TOP_SCAN_ENABLE_BUFFER) SCAN_ENABLE_BIN=$(TOP_SCAN_ENABLE_BIN) \
	  SCAN_ENABLE_FANOUT=$(TOP_SCAN_ENABLE_FANOUT) SEARCH_REGION_DENSITY=$(SEARCH_REGION_DENSITY) \
	  STAGE_REGION_DENSITY=$(STAGE_REGION_DENSITY) STAGE_SPREAD_DENSITY=$(STAGE_SPREAD_DENSITY) \
	  HUB_FREE_WIDTH=$(TOP_HUB_FREE_WIDTH) RX_PIN_SPAN=$(RX_PIN_SPAN) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) $(TOP_VIEWS))

# Clock tree to GDS. The top reads the slice's views at every corner, and
# runs the shared stage scripts through flow/top_stage.tcl, which widens the
# legalization window, routes globally with FastRoute over the full M6
# (flow/top_route.tcl) and builds the top's clock (flow/top_clock.tcl).
TOP_VIEWS_ALL = $(TOP_VIEWS) BLOCK_LIB_FAST=$(SLICE_DIR)/fxu_slice_fast.lib \
  BLOCK_LIB_TYPICAL=$(SLICE_DIR)/fxu_slice_typical.lib
TOP_STAGE = flow/top_stage.tcl
TOP_STAGE_FILES = $(TOP_STAGE) flow/top_route.tcl
TOP_STAGE_ENV = $(TOP_VIEWS_ALL) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS)
TOP_GROUTE_SETTINGS = TOP_UPPER_LAYERS='$(TOP_UPPER_LAYERS)' TOP_UPPER_ADJUSTMENT=$(TOP_UPPER_ADJUSTMENT) \
  TOP_ROUTE_ITERATIONS=$(TOP_GROUTE_ITERATIONS) TOP_SLEW_ROUNDS=$(TOP_SLEW_ROUNDS) \
  ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) TOP_SCAN_HOLD_MARGIN=$(TOP_SCAN_HOLD_MARGIN) \
  TOP_PORT_REGISTER_WINDOW=$(TOP_PORT_REGISTER_WINDOW) \
  TOP_PORT_REGISTER_ROUNDS=$(TOP_PORT_REGISTER_ROUNDS) TOP_STRIP_LAYERS='$(TOP_STRIP_LAYERS)' \
  CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) CTS_DELAY_STEP=$(CTS_DELAY_STEP) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) \
  TOP_TAP_ROUNDS=$(TOP_TAP_ROUNDS) TOP_TAP_STEP=$(TOP_TAP_STEP)
TOP_LIBS = $(SLICE_DIR)/fxu_slice_slow.lib $(SLICE_DIR)/fxu_slice_fast.lib $(SLICE_DIR)/fxu_slice_typical.lib

.PHONY: cts-top groute-top route-top eco-route-top eco-top final-top gds-top
cts-top: $(TOP_DIR)/5_cts.odb
groute-top: $(TOP_DIR)/6_groute.odb
route-top: $(TOP_DIR)/6_route.odb
eco-route-top: $(TOP_DIR)/6_eco_route.odb
eco-top: $(TOP_DIR)/6_eco.odb
final-top: $(TOP_DIR)/6_final.odb
gds-top: $(TOP_DIR)/6_final.gds

# The top's tree hangs below a root at the middle of the spine, with taps
# balanced by delay buffers of about CTS_DELAY_STEP ps each.
CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
CTS_DELAY_STEP   := 25
# Hold repair at the top keeps 5 ps, not the slice's 15: a trial tree then
# needed 3,668 hold buffers, and most of the top's hold paths enter from
# ports or cross the hub, where the buffers crowd the placement
# (runs/cts.rst, section 7).
TOP_HOLD_MARGIN  := 5
# Setup passes of the routed ECO (flow/eco_route.tcl)
TOP_ECO_SETUP_PASSES := 50
TOP_CTS_SETTINGS = $(CTS_SETTINGS) CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) CTS_DELAY_STEP=$(CTS_DELAY_STEP) \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN)

$(TOP_DIR)/5_cts.hash: $(TOP_DIR)/4_scan.odb $(TOP_SDC) $(TOP_LIBS) flow/cts.tcl flow/top_clock.tcl $(TOP_STAGE_FILES) \
  $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(TOP_CTS_SETTINGS) $(THREADS))
$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.hash
	$(call pnr_run,$(TOP_STAGE),$(TOP_DIR)/logs/5_cts.log,\
	  STAGE_SCRIPT=flow/cts.tcl DESIGN=fxu_top INPUT=$(TOP_DIR)/4_scan.odb OUTPUT=$@ SDC=$(TOP_SDC) \
	  REPORTS=$(TOP_DIR)/reports $(TOP_CTS_SETTINGS) $(TOP_STAGE_ENV))

$(TOP_DIR)/6_groute.hash: $(TOP_DIR)/5_cts.odb $(TOP_SDC) flow/groute_top.tcl flow/congestion_map.tcl \
  flow/clock_rebalance.tcl flow/top_clock.tcl $(TOP_STAGE_FILES) \
  $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_ROUTING_LAYERS) $(TOP_GROUTE_SETTINGS) $(THREADS))
$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/6_groute.hash
	$(call pnr_run,$(TOP_STAGE),$(TOP_DIR)/logs/6_groute.log,\
	  STAGE_SCRIPT=flow/groute_top.tcl DESIGN=fxu_top INPUT=$(TOP_DIR)/5_cts.odb OUTPUT=$@ SDC=$(TOP_SDC) \
	  ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) REPORTS=$(TOP_DIR)/reports $(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	  $(TOP_STAGE_ENV) $(TOP_GROUTE_SETTINGS))

# Detailed routing starts only from a global route without overflow, and
# with no bin of DENSITY_BIN um filled beyond DENSITY_LIMIT: run 36's router
# did not converge with 16 bins over 90%, and the routed slice's densest bin
# is 84.8% (runs/place_top.rst, section 28).
DENSITY_BIN   := 10
DENSITY_LIMIT := 0.90
$(TOP_DIR)/6_route.hash: $(TOP_DIR)/6_groute.odb flow/droute.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(TOP_ROUTING_LAYERS) $(THREADS))
$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.hash
	@python3 scripts/groute_overflow.py $(TOP_DIR)/logs/6_groute.log
	@$(OPENROAD) -python -exit scripts/cell_density.py --odb $(TOP_DIR)/6_groute.odb \
	  --bin $(DENSITY_BIN) --limit $(DENSITY_LIMIT)
	$(call pnr_run,flow/droute.tcl,$(TOP_DIR)/logs/6_route.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/6_groute.odb OUTPUT=$@ \
	  ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) REPORTS=$(TOP_DIR)/reports $(TOP_VIEWS_ALL))

# The top's ECO stage first balances the clock taps and the port registers
# by threshold-voltage swaps of the tree's buffers on the extracted
# parasitics (flow/eco_clock.tcl), then swaps on the data paths.
# A tap is balanced to within TOP_TAP_TOLERANCE ps at both corners where
# its swaps allow; a port register's clock path is swapped up to buffers
# whose tree holds at most TOP_SUBTREE_LIMIT registers, in
# TOP_PORT_SWAP_ROUNDS rounds (on run 44's routed database these values
# took the port registers from -51.1 to +28.7 ps and -58.6 to +19.5 ps
# about their means to -29.0 to +33.7 ps and -43.1 to +17.5 ps at the slow
# and fast corners, runs/place_top.rst, section 52).
TOP_TAP_TOLERANCE      := 5
TOP_SUBTREE_LIMIT      := 500
TOP_PORT_SWAP_ROUNDS   := 2
TOP_ECO_CLOCK_SETTINGS = TAP_TOLERANCE=$(TOP_TAP_TOLERANCE) SUBTREE_LIMIT=$(TOP_SUBTREE_LIMIT) \
  PORT_REGISTER_ROUNDS=$(TOP_PORT_SWAP_ROUNDS) \
  TOP_PORT_REGISTER_WINDOW=$(TOP_PORT_REGISTER_WINDOW) CTS_DELAY_BUFFER=$(CTS_DELAY_BUFFER) \
  CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER)

$(TOP_DIR)/6_eco.hash: $(TOP_DIR)/6_route.odb $(TOP_SDC) flow/eco.tcl flow/extract.tcl flow/eco_clock.tcl \
  flow/clock_rebalance.tcl flow/top_clock.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_ROUTING_LAYERS) $(TOP_ECO_CLOCK_SETTINGS) \
	  $(THREADS))
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.hash
	$(call pnr_run,flow/extract.tcl,$(TOP_DIR)/logs/6_eco_extract.log,\
	  INPUT=$(TOP_DIR)/6_route.odb OUTPUT=$(TOP_DIR)/6_route.spef $(TOP_VIEWS_ALL))
	$(call pnr_run,flow/eco_clock.tcl,$(TOP_DIR)/logs/6_eco_clock.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/6_route.odb SPEF=$(TOP_DIR)/6_route.spef OUTPUT=$(TOP_DIR)/6_eco_clock.odb \
	  SDC=$(TOP_SDC) $(TOP_VIEWS_ALL) $(TOP_ECO_CLOCK_SETTINGS))
	$(call pnr_run,flow/eco.tcl,$(TOP_DIR)/logs/6_eco.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/6_eco_clock.odb SPEF=$(TOP_DIR)/6_route.spef OUTPUT=$@ \
	  SDC=$(TOP_SDC) REPORTS=$(TOP_DIR)/reports $(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_VIEWS_ALL))

# Repair with an incremental route on the routed database
# (flow/eco_route.tcl). It is not in the chain to the GDS: in the chain
# (run 43) its repairs timed the nets that they changed without
# parasitics, and the routed result read worse than before
# (runs/place_top.rst, section 46). It reads the extraction of the stage
# above.
$(TOP_DIR)/6_eco_route.hash: $(TOP_DIR)/6_eco.odb $(TOP_SDC) flow/eco_route.tcl $(TOP_STAGE_FILES) $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,$(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) $(TOP_ROUTING_LAYERS) $(TOP_GROUTE_SETTINGS) \
	  ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) $(THREADS))
$(TOP_DIR)/6_eco_route.odb: $(TOP_DIR)/6_eco_route.hash
	$(call pnr_run,$(TOP_STAGE),$(TOP_DIR)/logs/6_eco_route.log,\
	  STAGE_SCRIPT=flow/eco_route.tcl DESIGN=fxu_top INPUT=$(TOP_DIR)/6_route.odb SPEF=$(TOP_DIR)/6_route.spef \
	  OUTPUT=$@ SDC=$(TOP_SDC) ROUTING_LAYERS=$(TOP_ROUTING_LAYERS) REPORTS=$(TOP_DIR)/reports \
	  $(ROUTE_SETTINGS) HOLD_MARGIN=$(TOP_HOLD_MARGIN) ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) \
	  $(TOP_STAGE_ENV) $(TOP_GROUTE_SETTINGS))

$(TOP_DIR)/6_final.hash: $(TOP_DIR)/6_eco.odb $(TOP_SDC) flow/final.tcl $(PNR_SCRIPTS) FORCE
	@$(call pnr_hash,)
$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.hash
	$(call pnr_run,flow/final.tcl,$(TOP_DIR)/logs/6_final.log,\
	  DESIGN=fxu_top INPUT=$(TOP_DIR)/6_eco.odb OUTPUT=$@ SDC=$(TOP_SDC) \
	  REPORTS=$(TOP_DIR)/reports $(TOP_VIEWS_ALL))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SLICE_DIR)/6_final.gds
	$(call gds_run,fxu_top,$(TOP_DIR),$(abspath $(SLICE_DIR)/fxu_slice.lef),$(abspath $(SLICE_DIR)/6_final.gds))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------

CHECK_FLOORPLAN = $(OPENROAD) -python -exit scripts/check_floorplan.py \
  --utilization $(UTILIZATION) --hold-buffers-per-input $(HOLD_BUFFERS_PER_INPUT) \
  --macro-halo $(subst $() ,$(comma),$(MACRO_HALO)) --logic-channel $(SLICE_LOGIC_CHANNEL) \
  --hub $(TOP_HUB_WIDTH) --east $(TOP_EAST_WIDTH) --channel $(TOP_CHANNEL) --pin-strap-margin $(PIN_STRAP_MARGIN)
comma := ,

check-floorplan-slice: $(SLICE_DIR)/4_place.odb
	$(CHECK_FLOORPLAN) --level fxu_slice --odb $< --routing-layers $(SLICE_ROUTING_LAYERS)

check-floorplan-top: $(TOP_DIR)/4_place.odb
	$(CHECK_FLOORPLAN) --level fxu_top --odb $< --routing-layers $(TOP_ROUTING_LAYERS)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The kit has no layout of the SRAM, which stays an empty cell, as in the
# platform's own flow.
KLAYOUT      ?= klayout
PYTHON_EXE   ?= /opt/eda/bin/python
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeram_256x64.lef
ASAP7_GDS    := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call gds_run,design,folder[,extra lef,extra gds])
gds_run = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(2)/klayout.lyt \
    --lef-files $(ASAP7_LEFS) $(3) --reference-dir $(abspath $(2)) > $(2)/logs/6_gds.log 2>&1 && \
  env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
    -rd in_files='$(ASAP7_GDS) $(4)' -rd seal_file= -rd out_file=$@ \
    -rd tech_file=$(2)/klayout.lyt -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py >> $(2)/logs/6_gds.log 2>&1 || \
  { rm -f $@; tail -n 20 $(2)/logs/6_gds.log; echo "FAILED: GDS of $(1), see $(2)/logs/6_gds.log"; exit 1; }
