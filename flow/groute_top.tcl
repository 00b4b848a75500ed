# ============================================================================
# groute_top.tcl
# Global route of the top, slew and load repair on its parasitics
# ============================================================================

# The shared stage (groute.tcl) repairs slew, load and timing on global-route
# parasitics and then routes again. At the top, repair_design on those
# parasitics takes about an hour, so this stage runs it once with progress
# rows, routes the repaired nets incrementally, and leaves setup and hold to
# the ECO stage on extracted parasitics (runs/place_top.rst, sections 23 and
# 28). The overflow gate ahead of detailed routing reads the congestion
# table of the incremental route, which is the last in the log.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/congestion_map.tcl

set reports $::env(REPORTS)
file mkdir $reports

read_db $::env(INPUT)
read_platform_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_platform_rc
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# No region adoption from over the slices
# ----------------------------------------------------------------------------

# The shared legalization (flow/top_stage.tcl) lets a cell that repair puts
# over a slice join the region that fills its channel at its height. This
# stage does not: with it and a hold repair here, run 41's two global-route
# stages packed the middle stage's region to 96.9% and 96.4% in 10 um bins
# and ended at -515.8 and -313.8 ps, while the same clock-stage database
# through this stage without either ended at -157.3 ps, with its densest
# bin at 90.5% (runs/place_top.rst, sections 37, 38 and 40). Hold is left
# to the clock stage's repair and the ECO, as in run 40.
proc adopt_over_block {args} {
  return 0
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# M2 to M5 keep the shared adjustment, which leaves room for pin access and
# the detailed router's detours. Over the slices, M6 and M7 carry only the
# top's long buses: no cell pin lies under them there, and FastRoute already
# takes the M6 and M7 straps off their capacity as blockages. With the
# shared 0.25 on them, run 35 ended at an overflow of 619, with the clock
# root's net pushed 86 um south over the slices, and FastRoute's passes
# moved the spine's horizontal wires off M6 (runs/place_top.rst, section 28).
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(LAYER_ADJUSTMENT)
foreach layer $::env(TOP_UPPER_LAYERS) {
  set_global_routing_layer_adjustment $layer $::env(TOP_UPPER_ADJUSTMENT)
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

step_start
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
step_report "Global route"
write_congestion_map $reports/6_groute_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/6_groute_drv_before.rpt

# ----------------------------------------------------------------------------
# Slew and load repair
# ----------------------------------------------------------------------------

# Extraction after detailed routing reads slews worse than these estimates,
# so repair keeps the shared stage's margins.
repair_design -slew_margin 20 -cap_margin 10 -verbose
step_report "Repair of slew and load"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_repair_design.rpt -verbose
step_report "Incremental global route"
write_congestion_map $reports/6_groute_repair_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "After repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_groute_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/6_groute_drv.rpt
check_placement -verbose
global_connect

write_db $::env(OUTPUT)
