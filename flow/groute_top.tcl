# ============================================================================
# groute_top.tcl
# Global route of the top, slew and load repair on its parasitics
# ============================================================================

# The shared stage (groute.tcl) repairs slew, load and timing on global-route
# parasitics and then routes again. At the top, repair_design over every net
# on those parasitics takes up to an hour, so this stage repairs in rounds
# only the nets near or over a limit, each round followed by an incremental
# route, and then repairs hold. Setup is left to the ECO stage on extracted
# parasitics (runs/place_top.rst, sections 23, 28 and 50). The overflow
# gate ahead of detailed routing reads the congestion table of the last
# incremental route in the log.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/congestion_map.tcl
source [file dirname [info script]]/clock_rebalance.tcl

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
# bin at 90.5% (runs/place_top.rst, sections 37, 38 and 40). The hold
# repair below therefore runs with cells over the slices left to the
# nearest free rows.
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
# Strips along the die's north and south edges
# ----------------------------------------------------------------------------

# Between the slices and the die's north edge lies a strip of 0.42 um, and
# at the south edge one of 0.27 um, where the slices' M1 to M5 do not
# block. Run 42's worst slews were nets that ran 273 um on M4 in the north
# strip between repeaters in two channels (821.4 ps at the slow corner),
# and run 44's two worst (591.3 and 581.4 ps) ran there too from the west
# channel to the east one (runs/place_top.rst, sections 48 and 51). The
# strips over the slices are blocked on the horizontal layers below M6, so
# that such a net takes M6 or M7, whose resistance is 42% lower than M4's,
# or a channel. The vertical layers stay open for the south edge's pins on
# M5.
proc block_edge_strips {layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set strips {}
    if {[$die yMax] - [$box yMax] < [ord::microns_to_dbu 1.0]} {
      lappend strips [list [$box yMax] [$die yMax]]
    }
    if {[$box yMin] - [$die yMin] < [ord::microns_to_dbu 1.0]} {
      lappend strips [list [$die yMin] [$box yMin]]
    }
    foreach strip $strips {
      lassign $strip bottom top
      if {$top <= $bottom} {
        continue
      }
      foreach name $layers {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          utl::error FLW 435 "No layer $name for the edge strips."
        }
        odb::dbObstruction_create $block $layer [$box xMin] $bottom [$box xMax] $top
        incr count
      }
    }
  }
  utl::info FLW 436 "Routing blockages in the edge strips over the slices: $count."
}
block_edge_strips $::env(TOP_STRIP_LAYERS)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

step_start
pin_access
global_route -congestion_report_file $reports/6_groute_congestion.rpt -verbose
step_report "Global route"
write_congestion_map $reports/6_groute_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock taps and port registers on the global route's parasitics
# ----------------------------------------------------------------------------

# flow/clock_rebalance.tcl gives the reasons
rebalance_taps $::env(TOP_TAP_ROUNDS) $::env(TOP_TAP_STEP)
adjust_port_registers $::env(TOP_PORT_REGISTER_ROUNDS) $::env(TOP_PORT_REGISTER_WINDOW) $::env(CTS_DELAY_STEP)

estimate_parasitics -global_routing
puts "Before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/6_groute_drv_before.rpt

# ----------------------------------------------------------------------------
# Slew and load repair
# ----------------------------------------------------------------------------

# Repair puts its buffers along each net's tree, over the slices too, and
# legalization then moves them into the channels. In run 42 it moved them
# up to 138.6 um, and this stage ended with 134 pins over the slew limit on
# its own estimate, place15961/A at 766.0 ps among them. That pin's net ran
# 167 um along the spine on M2 and M3 once routed, and its stage made 345.6
# ps of the worst setup path at sign-off (runs/place_top.rst, section 50).
# The stage therefore repairs in rounds, each followed by legalization and
# an incremental route.
#
# Each round repairs only the nets with a pin over the capacitance limit or
# over 80% of the slew limit (repair's own slew margin), with every other
# net held. A repair over every net took 1,554 s in run 42 and 3,611 s in a
# first try of run 44; run 44's third round took 80 s for 19 nets.
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit <= 0} {
  utl::error FLW 433 "No slew limit to repair against."
}

proc nets_over_limits {report slew_limit} {
  set_max_transition [expr {0.8 * $slew_limit}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $report
  set_max_transition $slew_limit [current_design]
  set names [dict create]
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      utl::error FLW 430 "Pin $pin_name of the violator report not found."
    }
    if {[$pin is_top_level_port]} {
      set net [get_nets -quiet $pin_name]
    } else {
      set net [$pin net]
    }
    if {$net eq "" || $net eq "NULL"} {
      utl::error FLW 431 "Pin $pin_name of the violator report has no net."
    }
    dict set names [get_full_name $net] 1
  }
  close $stream
  return $names
}

for {set round 1} {$round <= $::env(TOP_SLEW_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  set names [nets_over_limits $reports/6_groute_drv_round$round.rpt $slew_limit]
  utl::info FLW 432 "Slew and load repair, round $round: [dict size $names] nets over a limit."
  if {[dict size $names] == 0} {
    break
  }
  set held {}
  foreach net [get_nets *] {
    if {![dict exists $names [get_full_name $net]]} {
      lappend held $net
    }
  }
  set_dont_touch $held
  repair_design -slew_margin 20 -cap_margin 10 -verbose
  unset_dont_touch $held
  step_report "Repair of slew and load, round $round"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_groute_repair_round$round.rpt -verbose
  step_report "Incremental global route, round $round"
}
write_db [file rootname $::env(OUTPUT)]_slew.odb

# ----------------------------------------------------------------------------
# Hold on global-route parasitics
# ----------------------------------------------------------------------------

# Run 42 left hold to the clock stage's repair on the placement estimate.
# This stage's estimate then read -27.4 ps, and sign-off read -35.3 ps at
# the slow corner and -37.0 ps at the fast one, from the scan inputs into
# the pair queue, the slices' return pins into the return buffers and the
# functional inputs (296 endpoints at the fast corner). Hold repair here
# keeps the clock stage's margin. With 15 ps, 6,048 endpoints were under it
# in a first try of run 44, most of them scan-chain inputs, and repair had
# placed 670 buffers in its first 10 minutes (runs/place_top.rst, section
# 50).
# The scan inputs get a margin of their own. Run 44's repair here met its
# 5 ps margin, yet sign-off read hold misses of up to -24.8 ps at the fast
# corner from scan_in ports into the first register of their chains once
# routed, since the routed clock reached those registers later against the
# mean arrival that the input budgets count from (runs/place_top.rst,
# section 51). Their input delay's minimum is lowered by
# TOP_SCAN_HOLD_MARGIN for this repair only; the sign-off modes' budgets
# are unchanged.
proc scan_input_hold_margin {margin} {
  set names [array names ::clock_arrival::chosen clk,*]
  if {[llength $names] != 1} {
    utl::error FLW 434 "The constraints' reference pin for the core clock is not known."
  }
  set reference $::clock_arrival::chosen([lindex $names 0])
  set ports {}
  foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne {scan_in[88]}} {
      lappend ports $port
    }
  }
  set_input_delay -min [expr {-$margin}] -clock clk -reference_pin $reference $ports
  utl::info FLW 437 "Scan inputs with a hold margin of $margin ps: [llength $ports]."
}
scan_input_hold_margin $::env(TOP_SCAN_HOLD_MARGIN)

estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
step_report "Hold repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_groute_repair_hold.rpt -verbose
step_report "Incremental global route after hold repair"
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
# Every pin over half the slew limit on this estimate, to set against the
# extraction of the routed database
set_max_transition [expr {0.5 * $slew_limit}] [current_design]
report_check_types -max_slew -violators > $reports/6_groute_slew_half.rpt
set_max_transition $slew_limit [current_design]
check_placement -verbose

# global_connect leaves instances that are held from repair unconnected, and
# the clock stage holds the tree's buffers (flow/top_clock.tcl), so their
# supply pins were on no net in run 44 (2,690 pins in sign-off's grid
# check). They are released for the connection and held again.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  utl::info FLW 438 "Supplies connected, [llength $held] held instances among them."
}
connect_supplies

write_db $::env(OUTPUT)
