# ============================================================================
# top_stage.tcl
# Runs a shared stage script (STAGE_SCRIPT) on the top
# ============================================================================

# The top's cells stand in strips between the slices, where the default
# legalization window leaves cells unplaced (runs/place_top.rst, section 2),
# so every legalization of the top uses the wide window of its placement.
#
# The place stage's regions are exclusive, and a cell that joins no group
# may not stand in them. Tree buffers, clock gate copies and repair buffers
# that a stage puts inside a region therefore join its group before each
# legalization. Without that, 1,304 of the 3,015 tree buffers and gates of a
# trial tree were pushed out of the regions' edges, up to 132 um from their
# sinks, and registers of the hub's one tap arrived from 356 to 559 ps at
# the fast corner (runs/cts.rst, section 7).
#
# A cell that repair puts over a slice must leave it for the nearest
# channel. Where a region fills that channel at the cell's height, the cell
# joins the region: left free, it was legalized into the next free channel.
# A buffer on the middle stage's output, put over column 1 by the trial's
# clock stage, went to the west channel 138 um away, and its bit ran 140 um
# west and 280 um back east to the east stage (-185.5 ps, runs/place_top.rst,
# section 33).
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
      if {$distance <= $exit} {
        $group addInst $inst
        return 1
      }
    }
    return 0
  }
  return 0
}

proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set entries {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend entries [list [lindex $groups 0] $box]
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set adopted 0
  set adopted_over_blocks 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"
        || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach entry $entries {
      lassign $entry group box
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
        set inside 1
        break
      }
    }
    if {!$inside && [adopt_over_block $inst $x $y $blocks $entries]} {
      incr adopted_over_blocks
    }
  }
  utl::info FLW 410 "Cells adopted into the regions before legalization: $adopted."
  utl::info FLW 411 "Cells over a slice adopted into the region in their channel: $adopted_over_blocks."
}

rename detailed_placement detailed_placement_default
proc detailed_placement {args} {
  adopt_into_regions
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
    # Hold repair at the top runs for a quarter of an hour, so it reports
    # its progress. It may use the kit's hold buffers (HB1xp67 to HB4xp67),
    # which the platform's *xp* pattern bars: on one trial tree they fixed
    # hold with 3,668 buffers and left setup at -154.3 ps, against 7,691
    # buffers and -202.8 ps with the plain buffers alone (runs/cts.rst,
    # section 7).
    #
    # The nets from the functional input ports to their input buffers are
    # held from hold repair. It otherwise put hold buffers ahead of the
    # input buffers, driving the wire to them (226 ps at the slow corner on
    # a probe port), and took setup from -42.3 to -131.7 ps on run 33;
    # with the nets held, the stage ended at -44.6 ps with hold met
    # (runs/cts.rst, section 10).
    if {"-hold" in $args} {
      unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
      lappend args -verbose
      set port_nets {}
      foreach port [get_ports -filter "direction == input" {probe_* rx_* tx_ready parent_ready}] {
        set net [get_nets -quiet [get_full_name $port]]
        if {[llength $net]} {
          lappend port_nets $net
        }
      }
      utl::info FLW 420 "Port nets held from hold repair: [llength $port_nets]."
      set_dont_touch $port_nets
      set failed [catch {repair_timing_default {*}$args} message options]
      unset_dont_touch $port_nets
      return -options $options $message
    }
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
