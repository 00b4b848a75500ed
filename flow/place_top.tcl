# ============================================================================
# place_top.tcl
# Top placement with the parent search in a hub region
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

read_db $::env(INPUT)
read_platform_liberty slow
read_sdc $::env(SDC)
read_platform_rc
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The slice stops at M5 because M6 and M7 above it belong to the top
lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer 0.25

set block [ord::get_db_block]
set tech [ord::get_db_tech]
$block setMinRoutingLayer [[$tech findLayer $bottom_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top_layer] getRoutingLevel]

# Synthesis buffers go before timing-driven placement, which rebuffers.
remove_buffers
buffer_ports

# ----------------------------------------------------------------------------
# Parent search region
# ----------------------------------------------------------------------------

# The parent search's return, first-hit, slot-table and packing logic is
# one cycle deep from the return registers to the kill and pair registers,
# and the crossbar writes its slot table, so both are held in a block of
# the hub centred on the spine. The pair registers stand in the block too,
# because the slot table is read in the cycle that loads them. Only wire
# then lies between them and the pair queue, which stays free to follow
# the east strip.
proc search_member {name} {
  if {[string match "u_psearch.u_pair_queue.*" $name]} {
    return 0
  }
  expr {[string match "u_psearch.*" $name] || [string match "u_xbar.*" $name]}
}

proc region_candidate {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}}
}

# Combinational cells carry no unit name, so each takes the side that most
# of its neighbours on nets of at most 32 pins already have.
proc label_cells {block} {
  set label [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![region_candidate $inst] || [string match "_*" $name]} {
      continue
    }
    dict set label $name [search_member $name]
  }
  for {set round 0} {$round < 12} {incr round} {
    set found [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $label $name] || ![region_candidate $inst]} {
        continue
      }
      set votes {0 0}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne $name && [dict exists $label $other_name]} {
            lset votes [dict get $label $other_name] [expr {[lindex $votes [dict get $label $other_name]] + 1}]
          }
        }
      }
      if {[lindex $votes 0] + [lindex $votes 1] > 0} {
        dict set found $name [expr {[lindex $votes 1] > [lindex $votes 0]}]
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set label [dict merge $label $found]
  }
  return $label
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc region_box_contains {box inst} {
  lassign [$inst getLocation] x y
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

set label [label_cells $block]
set search_cells {}
set search_area 0.0
dict for {name member} $label {
  if {$member} {
    set inst [$block findInst $name]
    lappend search_cells $inst
    set search_area [expr {$search_area + [master_area [$inst getMaster]]}]
  }
}
utl::info FLW 201 [format "Parent search region: %d of %d labelled cells, %.1f um2." \
  [llength $search_cells] [dict size $label] $search_area]

set core [$block getCoreArea]
set row_height 0.27
set region_density $::env(SEARCH_REGION_DENSITY)
set region_west [ord::dbu_to_microns [$core xMin]]
set region_east [expr {$::env(TOP_HUB_WIDTH) - 2.0}]
set region_height [expr {$search_area / $region_density / ($region_east - $region_west)}]
set region_height [expr {ceil($region_height / (2 * $row_height)) * 2 * $row_height}]
set centre [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
set region_south [expr {round(($centre - $region_height / 2.0) / $row_height) * $row_height}]
set region_north [expr {$region_south + $region_height}]
utl::info FLW 202 [format "Parent search region %.3f %.3f %.3f %.3f um at %.0f%%." \
  $region_west $region_south $region_east $region_north [expr {100 * $region_density}]]

set region [odb::dbRegion_create $block search_region]
$region setRegionType EXCLUSIVE
set region_box [odb::dbBox_create $region \
  [ord::microns_to_dbu $region_west] [ord::microns_to_dbu $region_south] \
  [ord::microns_to_dbu $region_east] [ord::microns_to_dbu $region_north]]
set group [odb::dbGroup_create $region search_group]
foreach inst $search_cells {
  $group addInst $inst
}

# Buffers that timing-driven placement and repair place inside the region
# join its group, since the resizer gives a new cell no group and the
# legalizer would push it out.
proc adopt_region_cells {block group box} {
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [region_candidate $inst] && [region_box_contains $box $inst]} {
      $group addInst $inst
      incr adopted
    }
  }
  utl::info FLW 203 "Cells adopted into the parent search region: $adopted."
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The first placement only seeds the pin placer.
step_start
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
step_report "Global placement for pin assignment"

apply_pin_constraints $design
place_pins {*}[pin_placement_arguments $design]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -overflow $::env(PLACE_OVERFLOW)
step_report "Timing-driven global placement"
adopt_region_cells $block $group $region_box

# The top's cells stand in strips between the slices, where the placer
# diverges before it reaches a low overflow. It stops earlier there, and
# legalization moves the remaining overlap into the strips before repair.
set legalize_args {-max_displacement {2000 400}}
detailed_placement {*}$legalize_args
step_report "Legalization"


estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_last_gasp
step_report "Repair"
adopt_region_cells $block $group $region_box

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
step_report "Detailed placement"

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/4_place_setup.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_design_area

write_db $::env(OUTPUT)

# Global route as an early reading of congestion only; the database above
# carries no guides.
# The top's route overflows after placement, and the extra passes that try
# to clear it take hours, so the reading stops after five.
global_route -verbose -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion \
  -congestion_iterations 5
step_report "Global route"
