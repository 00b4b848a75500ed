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

# The top's global route uses FastRoute with the full M6 over the slices.
# The incremental updates after repair count only the nets that they
# reroute, so the stage routes the whole top again at its end, and that
# route is the one that the overflow gate reads.
source [file dirname [info script]]/top_route.tcl

if {[file tail $::env(STAGE_SCRIPT)] eq "cts.tcl"} {
  source [file dirname [info script]]/top_clock.tcl
}

# Setup repair runs without clock reconvergence pessimism removal. With it,
# every move searched the paths of the tree's 3,300 buffers and gates again,
# and repair took 130 moves in the time that it takes 1,640 without it
# (run 28's tree). Without the credit the slacks are pessimistic, so repair
# may do slightly more than needed; hold repair and every report keep it.
# In the clock stage, slew, capacitance and fanout are repaired first: the
# gate copies share their original's enable net, which reaches up to 75
# loads, and chain ends drive scan ports up to 300 um away, which the
# placement's design repair never saw.
rename repair_timing repair_timing_default
proc repair_timing {args} {
  if {"-setup" ni $args} {
    return [repair_timing_default {*}$args]
  }
  if {[file tail $::env(STAGE_SCRIPT)] eq "cts.tcl" && ![info exists ::top_design_repaired]} {
    set ::top_design_repaired 1
    repair_design
  }
  set ::sta_crpr_enabled 0
  set failed [catch {repair_timing_default {*}$args} message options]
  set ::sta_crpr_enabled 1
  return -options $options $message
}

source $::env(STAGE_SCRIPT)

# Whole route again after the incremental updates, with its overflow map
if {[file tail $::env(STAGE_SCRIPT)] eq "groute.tcl"} {
  global_route -verbose -congestion_report_file $::env(REPORTS)/6_groute_final.rpt
  source [file dirname [info script]]/congestion_map.tcl
  write_congestion_map $::env(REPORTS)/6_groute_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15
  write_db $::env(OUTPUT)
}
