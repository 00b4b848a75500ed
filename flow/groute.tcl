# ============================================================================
# groute.tcl
# Global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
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
# Routing layers
# ----------------------------------------------------------------------------

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $::env(LAYER_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

step_start
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
step_report "Global route"

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# A scan-enable net of 103 pins that this estimate left within the slew
# margin reached 359 ps after detailed routing, against 320 ps, and its
# driver was already the fastest flavour (run 61). The scan-enable nets are
# split to a fanout limit first, with every other net held, because the
# same limit on every net buffered 248 nets and took the setup slack ahead
# of repair from -90.6 to -220.5 ps.
proc scan_enable_split {limit} {
  set held {}
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set loads 0
    set enables 0
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      } elseif {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr others
      }
    }
    if {$loads > $limit && $enables > 0 && $others == 0} {
      incr split
    } else {
      lappend held [$net getName]
    }
  }
  utl::info FLW 459 "Scan-enable nets over $limit pins: $split."
  if {$split == 0} {
    return
  }
  set held_nets [get_nets $held]
  set_dont_touch $held_nets
  set_max_fanout $limit [current_design]
  repair_design
  set_max_fanout 100000 [current_design]
  unset_dont_touch $held_nets
}
scan_enable_split $::env(MAX_FANOUT)

# Extraction after detailed routing reads slews and setup slack worse than
# these estimates, so repair leaves margins for both.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_repair_timing.rpt

# Timing repair resizes drivers and adds hold buffers on nets that the
# first pass had mended, so slew and capacitance are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_repair_final.rpt
step_report "Repair after global route"

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_groute_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/6_groute_drv.rpt
check_placement -verbose
global_connect
write_db $::env(OUTPUT)
