# ============================================================================
# top_stage.tcl
# Runs a shared stage script (STAGE_SCRIPT) on the top
# ============================================================================

# The top's cells stand in strips between the slices, where the default
# legalization window leaves cells unplaced (runs/place_top.rst, section 2),
# so every legalization of the top uses the wide window of its placement.
rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  detailed_placement_default -max_displacement {2000 400} {*}$args
}

# The top's global route is read before detailed routing is started: it
# stops its overflow passes after TOP_CONGESTION_ITERATIONS and reports what
# is left, so that an overflowing top is judged in minutes, not hours. The
# detailed-route stage refuses a database with overflow.
if {[info exists ::env(TOP_CONGESTION_ITERATIONS)]} {
  rename global_route global_route_default
  proc global_route {args} {
    if {"-start_incremental" in $args || "-end_incremental" in $args} {
      global_route_default {*}$args
    } else {
      global_route_default -allow_congestion -congestion_iterations $::env(TOP_CONGESTION_ITERATIONS) {*}$args
    }
  }
}

source $::env(STAGE_SCRIPT)

# After global route, the overflow map of the top's layers
if {[file tail $::env(STAGE_SCRIPT)] eq "groute.tcl"} {
  source [file dirname [info script]]/congestion_map.tcl
  write_congestion_map $::env(REPORTS)/6_groute_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15
}
