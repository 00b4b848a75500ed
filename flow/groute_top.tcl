# ============================================================================
# groute_top.tcl
# Global route of the top, slew and load repair on its parasitics
# ============================================================================

# The shared stage (groute.tcl) repairs slew, load and timing on global-route
# parasitics and then routes again. At the top, repair_design on those
# parasitics takes about an hour, so this stage runs it once with progress
# rows, repairs hold, routes the repaired nets incrementally, and leaves
# setup to the ECO stage on extracted parasitics (runs/place_top.rst,
# sections 23 and 28). The overflow gate ahead of detailed routing reads
# the congestion table of the incremental route, which is the last in the
# log.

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
# Region adoption of cells over the slices
# ----------------------------------------------------------------------------

# The shared legalization (flow/top_stage.tcl) lets a cell that repair puts
# over a slice join the region that fills its channel at its height. Here
# only a cell that shares a net with one of that region's cells joins it.
# In run 41's global-route stage, slew repair's buffers on nets that merely
# pass over the slices also joined (198 cells), the middle stage's region
# was packed to 97% in 10 um bins, and the density gate stopped the flow
# before detailed routing (runs/place_top.rst, section 37). The decision is
# taken for all cells before any joins, so that a chain of buffers does not
# join one by one through each other.
proc shares_net_with_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[$owner getGroup] ne "NULL" && [[$owner getGroup] getName] eq [$group getName]} {
        return 1
      }
    }
  }
  return 0
}

proc adopt_over_block {inst x y blocks entries} {
  foreach block_box $blocks {
    if {$x < [$block_box xMin] || $x >= [$block_box xMax]
        || $y < [$block_box yMin] || $y >= [$block_box yMax]} {
      continue
    }
    set exit [expr {min($x - [$block_box xMin], [$block_box xMax] - $x) + $::env(TOP_CHANNEL) * 1000}]
    foreach entry $entries {
      lassign $entry group box
      if {$y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set distance [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
      if {$distance <= $exit && [shares_net_with_group $inst $group]} {
        lappend ::pending_adoptions $inst $group
        return 0
      }
    }
    return 0
  }
  return 0
}

rename adopt_into_regions adopt_into_regions_shared
proc adopt_into_regions {} {
  set ::pending_adoptions {}
  adopt_into_regions_shared
  foreach {inst group} $::pending_adoptions {
    $group addInst $inst
  }
  utl::info FLW 412 "Cells over a slice that share a net with the region in their channel: [expr {[llength $::pending_adoptions] / 2}]."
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

# Hold on global-route parasitics. Run 40 left this stage at -46.5 ps of
# hold, which the ECO's threshold-voltage swaps took only to -43.9 ps on
# extracted parasitics, since they add no delay cells (runs/place_top.rst,
# section 34). The new hold buffers are routed by the incremental route
# below, ahead of detailed routing.
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 10
step_report "Hold repair"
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
