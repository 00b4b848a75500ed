# ============================================================================
# place_top.tcl
# Top placement with the parent search and the ring stages in regions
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
# the east strip. The mode controller counts the probes and returns of the
# parent search in the same cycle, and its counters missed by 139 ps when
# left free (runs/place_top.rst, section 10), so it joins the block.
# The ring's three stages stand where the plan puts them: the west stage
# (E0), with the flit counts that read it and the slices' credit counters
# that gate rx_ready, in the hub north of the parent search, the middle stage (E1) in the
# central vertical channel and the east stage (E2) in the east strip. Left
# free, the placer smeared every 525-bit stage along the whole spine, which
# then held 17,000 cells and the buses' local wiring in 12 um and overflowed
# on every layer near it (runs/place_top.rst, section 7).
set unit_names {other search west middle east pair}

# The pair queue's credit returns to the search region through a register
# that belongs on the spine between the two, so those registers stay free
# (run 27 placed them in the hub and the credit crossed the die in one
# cycle). The rest of the queue stands in the east strip beside the
# parent_* pins. Left free, run 58 placed 300 of its registers along the
# spine and in the hub, and its head multiplexer crossed the die twice on
# the way to the pins (-1,633.9 ps after placement).
proc unit_of {name} {
  if {[string match "u_psearch.u_pair_queue.credit*" $name] || [string match "u_psearch.spine_credit*" $name]} {
    return 0
  }
  if {[string match "u_psearch.u_pair_queue.*" $name]} {
    return 5
  }
  foreach pattern {u_psearch.* u_xbar.* u_modectl.*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  # The middle stage's copy of west_valid is loaded from the west stage's
  # next state, which the rx_* inputs reach late. Left free, run 52 placed
  # it beside the middle stage and missed by 316 ps.
  foreach pattern {u_fwd.stripe_* u_fwd.held_* u_fwd.u_stripe_gate.* u_fwd.u_held_gate.* \
    u_fwd.group_* u_fwd.quarter_* u_fwd.count_* u_fwd.misplaced_* u_fwd.credit* u_fwd.west_valid_copy*} {
    if {[string match $pattern $name]} {
      return 2
    }
  }
  foreach pattern {u_fwd.u_stage_middle.* u_fwd.spine_* u_fwd.u_spine_gate.*} {
    if {[string match $pattern $name]} {
      return 3
    }
  }
  if {[string match "u_fwd.u_stage_east.*" $name]} {
    return 4
  }
  return 0
}

# The buffers of the ports that face a region (the probe stream and kills
# beside the parent search, the ring's pins beside its west and east
# stages) take their unit from their neighbours, like combinational cells.
# Labelled free, the east stage's 526 output buffers stood outside its
# exclusive region, south of it, and their wires ran from the region down
# to them and up again to the pins, where the top's global route overflowed
# most (runs/place_top.rst, section 17).
proc facing_port_buffer {inst} {
  if {![regexp {^(input|output)\d+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach pattern {probe_* kill_* rx_* tx_* parent_*} {
        if {[string match $pattern [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc region_candidate {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}}
}

# The stage whose cells drive every input of a free cell, or -1. Such a
# cell joins that stage whatever it loads, so that a stage's output logic
# stands at its source and only its output wires are long. In run 59 the
# joins by load alone took the west stage's output multiplexers into the
# middle stage, so both the stripe and the held flit ran over slices 0 and 1
# (1,050 wires), where most of M6's overflow of 69,602 in the early global
# route stood. The inverters of the stripe registers' QN, which feed both
# stages, stood free at x = 497 um, and the west stage's own paths through
# them missed by up to 892.3 ps.
proc source_stage {inst label} {
  set stage -1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return -1
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set unit [dict_value $label [[$other getInst] getName] 0]
        if {$unit < 2 || ($stage >= 0 && $unit != $stage)} {
          return -1
        }
        set stage $unit
      }
    }
  }
  return $stage
}

# Combinational cells carry no unit name after synthesis, so each takes the
# unit that most of its neighbours on nets of at most 32 pins already have.
# On a wider net a load counts its driver alone. Without that, the decoders
# of the search's wide control registers stayed unlabelled in run 58, and
# the placer, which keeps free cells out of the regions, put them on the
# spine 140 um from the hub.
proc label_cells {block} {
  set units [llength $::unit_names]
  set label [dict create]
  set wide_driver [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] <= 32} {
      continue
    }
    set driver ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
        break
      }
    }
    dict set wide_driver [$net getName] $driver
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![region_candidate $inst] || [string match "_*" $name] || [facing_port_buffer $inst]} {
      continue
    }
    dict set label $name [unit_of $name]
  }
  for {set round 0} {$round < 12} {incr round} {
    set found [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $label $name] || ![region_candidate $inst]} {
        continue
      }
      set votes [lrepeat $units 0]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[dict exists $wide_driver [$net getName]]} {
          set driver [dict get $wide_driver [$net getName]]
          if {[$iterm isInputSignal] && [dict exists $label $driver]} {
            set unit [dict get $label $driver]
            lset votes $unit [expr {[lindex $votes $unit] + 1}]
          }
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if {$other_name ne $name && [dict exists $label $other_name]} {
            set unit [dict get $label $other_name]
            lset votes $unit [expr {[lindex $votes $unit] + 1}]
          }
        }
      }
      set best 0
      set total 0
      for {set unit 0} {$unit < $units} {incr unit} {
        incr total [lindex $votes $unit]
        if {[lindex $votes $unit] > [lindex $votes $best]} {
          set best $unit
        }
      }
      # A cell between two stages of the ring, or between a stage and the
      # rest, stays free, so that the placer puts it on the wire between
      # them rather than in one of the stages' regions.
      if {$best >= 2 && [lindex $votes $best] < $total} {
        set best 0
      }
      if {$total > 0} {
        dict set found $name $best
      }
    }
    if {[dict size $found] == 0} {
      break
    }
    set label [dict merge $label $found]
  }
  # A vote counts only the neighbours labelled so far, so a cell can join a
  # stage before its other neighbours are labelled. Run 22 put an XOR of the
  # flit count, which reads a slice's flit and the middle stage's kept
  # flit, into the middle stage's region, 300 um from the count
  # (runs/place_top.rst, section 9). With every label known, a voted cell
  # keeps a stage's label only if no neighbour has another label.
  set mixed {}
  dict for {name unit} $label {
    if {$unit < 2 || ![string match "_*" $name]} {
      continue
    }
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $wide_driver [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $label $other_name] && [dict get $label $other_name] != $unit} {
          lappend mixed $name
          break
        }
      }
      if {[lindex $mixed end] eq $name} {
        break
      }
    }
  }
  foreach name $mixed {
    dict set label $name 0
  }
  puts "Stage labels withdrawn from [llength $mixed] cells with neighbours of other labels"

  # A free cell whose loads all belong to one stage joins that stage. Left
  # free, the middle stage's input multiplexers, which read the west
  # stage's flit, stood up to 134 um from the registers that they load
  # (run 40, -573 ps after placement). A cell whose inputs all come from
  # one stage joins that stage first (source_stage). Both rules are applied
  # until nothing joins, so that a whole tree of logic ahead of a stage's
  # registers joins it. After one pass, the first levels of the west stage's count
  # of ones stood on the spine and in the channel east of the hub (run 58,
  # -1,342.1 ps).
  set joined 0
  set free_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "_*" $name] && [region_candidate $inst] && [dict_value $label $name 0] == 0} {
      lappend free_cells $inst
    }
  }
  for {set round 0} {$round < 24} {incr round} {
    set joined_round 0
    set still_free {}
    foreach inst $free_cells {
      set name [$inst getName]
      set stage -1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set unit [dict_value $label [[$load getInst] getName] 0]
          if {$unit < 2 || ($stage >= 0 && $unit != $stage)} {
            set stage -2
            break
          }
          set stage $unit
        }
        if {[llength [$net getBTerms]] > 0} {
          set stage -2
        }
      }
      set source [source_stage $inst $label]
      if {$source >= 2} {
        set stage $source
      }
      if {$stage >= 2} {
        dict set label $name $stage
        incr joined
        incr joined_round
      } else {
        lappend still_free $inst
      }
    }
    set free_cells $still_free
    if {$joined_round == 0} {
      break
    }
  }
  puts "Free cells joined to the stage of their loads or sources: $joined in [expr {$round + 1}] rounds"
  return $label
}

proc master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc region_box_contains {box inst} {
  lassign [$inst getLocation] x y
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

set label [label_cells $block]
set unit_cells [dict create]
set unit_area [dict create]
dict for {name unit} $label {
  set inst [$block findInst $name]
  dict lappend unit_cells $unit $inst
  dict set unit_area $unit [expr {[dict_value $unit_area $unit 0.0] + [master_area [$inst getMaster]]}]
}
for {set unit 1} {$unit < [llength $unit_names]} {incr unit} {
  utl::info FLW 201 [format "Unit %s: %d of %d labelled cells, %.1f um2." [lindex $unit_names $unit] \
    [llength [dict_value $unit_cells $unit {}]] [dict size $label] [dict_value $unit_area $unit 0.0]]
}

set core [$block getCoreArea]
set row_height 0.27
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_south [ord::dbu_to_microns [$core yMin]]
set core_north [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_south + $core_north) / 2.0}]

# A region's height follows from its cells' area at the given density and
# its width, rounded up to pairs of rows.
proc region_height {area density width} {
  set height [expr {$area / $density / $width}]
  expr {ceil($height / (2 * $::row_height)) * 2 * $::row_height}
}

proc snap_row {y} {
  expr {round($y / $::row_height) * $::row_height}
}

# Parent search and crossbar: the width of the hub less HUB_FREE_WIDTH,
# centred on the spine. The column left free holds the hub's unlabelled
# cells and the first buffers of its outgoing wires. With 2 um left, run
# 58 had no free rows in the hub, and such cells stood up to 140 um away on
# the spine and in the channel east of slice 0. The west stage stands just north of it at the hub's full
# width. Where the search logic needs more than the hub holds below the
# west stage at its density, as with eight child-write and read ports
# (about 10,600 um2, 275 um at a density of 0.5), the search region takes
# the hub from the core's south edge up to the west stage, which then
# stands against the core's north edge, and its density rises to fit.
set region_density $::env(SEARCH_REGION_DENSITY)
set stage_density $::env(STAGE_REGION_DENSITY)
set hub_east [expr {$::env(TOP_HUB_WIDTH) - $::env(HUB_FREE_WIDTH)}]
set hub_width [expr {$hub_east - $core_west}]
set height [region_height [dict get $unit_area 1] $region_density $hub_width]
set west_height [region_height [dict get $unit_area 2] $stage_density $hub_width]
set search_south [snap_row [expr {$centre - $height / 2.0}]]
set search_north [expr {$search_south + $height}]
set west_north [snap_row [expr {$core_north - $row_height}]]
if {$search_north + 2 * $row_height + $west_height > $west_north} {
  set search_south [snap_row [expr {$core_south + $row_height}]]
  set search_north [expr {$west_north - $west_height - 2 * $row_height}]
  utl::info FLW 208 [format "Search region fills the hub below the west stage at a density of %.3f." \
    [expr {[dict get $unit_area 1] / (($search_north - $search_south) * $hub_width)}]]
}
dict set boxes 1 [list $core_west $search_south $hub_east $search_north]

set west_south [expr {$search_north + 2 * $row_height}]
dict set boxes 2 [list $core_west $west_south $hub_east [expr {$west_south + $west_height}]]

# The ring's stages stand north of the spine, so that the 525-bit ring
# bus runs on M6 over the north half of the north slices. Centred on the
# spine, they put it in the same band as every slice pin's wiring, and M6
# overflowed there (runs/place_top.rst, section 7).
#
# Middle stage: the central vertical channel, against the core's north
# edge. Slices stand from the die's west edge, not the core's.
set slice_width [slice_width]
set middle_west [expr {$::env(TOP_HUB_WIDTH) + 2 * $slice_width + $::env(TOP_CHANNEL)}]
set middle_east [expr {$middle_west + $::env(TOP_CHANNEL)}]
set height [region_height [dict get $unit_area 3] $stage_density $::env(TOP_CHANNEL)]
set middle_north [snap_row [expr {$core_north - $row_height}]]
dict set boxes 3 [list $middle_west [expr {$middle_north - $height}] $middle_east $middle_north]

# East stage: the east strip, against the core's north edge.
set east_west [expr {$core_east - $::env(TOP_EAST_WIDTH) + 0.5}]
set height [region_height [dict get $unit_area 4] $stage_density [expr {$core_east - $east_west}]]
set east_north [snap_row [expr {$core_north - $row_height}]]
dict set boxes 4 [list $east_west [expr {$east_north - $height}] $core_east $east_north]

# Pair queue: the east strip from the spine's centre line southwards,
# beside the parent_* pins.
set height [region_height [dict get $unit_area 5] $stage_density [expr {$core_east - $east_west}]]
set pair_north [snap_row $centre]
if {$pair_north - $height < $core_south} {
  utl::error FLW 210 [format "The pair queue needs %.1f um of the east strip, more than its south half." $height]
}
dict set boxes 5 [list $east_west [expr {$pair_north - $height}] $core_east $pair_north]

set groups [dict create]
dict for {unit box} $boxes {
  set name [lindex $unit_names $unit]
  lassign $box west south east north
  utl::info FLW 202 [format "Region %s %.3f %.3f %.3f %.3f um." $name $west $south $east $north]
  set region [odb::dbRegion_create $block ${name}_region]
  $region setRegionType EXCLUSIVE
  set region_box [odb::dbBox_create $region \
    [ord::microns_to_dbu $west] [ord::microns_to_dbu $south] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $north]]
  set group [odb::dbGroup_create $region ${name}_group]
  foreach inst [dict get $unit_cells $unit] {
    $group addInst $inst
  }
  dict set groups $unit [list $group $region_box]
}

# Buffers that timing-driven placement and repair place inside the region
# join its group, since the resizer gives a new cell no group and the
# legalizer would push it out.
proc adopt_region_cells {block groups} {
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![region_candidate $inst]} {
      continue
    }
    dict for {unit entry} $groups {
      lassign $entry group box
      if {[region_box_contains $box $inst]} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  utl::info FLW 203 "Cells adopted into the regions: $adopted."
}

# The ring's pins face its stages: rx_* on the west edge beside the west
# stage and tx_* on the east edge beside the east stage, both north of the
# spine. The parent results leave south of it, so that the pair bus runs
# over the south slices. Probes and kills enter beside the parent search.
proc apply_top_pin_constraints {} {
  global boxes core_south core_north centre
  set hub $::env(TOP_HUB_WIDTH)
  set slice_width [slice_width]
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  set east_edge [expr {$die_width - $::env(TOP_EAST_WIDTH)}]
  lassign [dict get $boxes 1] - search_south - search_north
  lassign [dict get $boxes 4] - east_south
  clear_io_pin_constraints
  # The receive pins take the edge beside the west stage and at least
  # RX_PIN_SPAN um of it, 0.15 um a pin, which run 53 routed; the probes
  # and kills take the rest of the edge down to the core's south edge.
  set rx_south [expr {min($search_north, $core_north - $::env(RX_PIN_SPAN))}]
  set_io_pin_constraint -region left:$rx_south-$core_north -pin_names {rx_*}
  set_io_pin_constraint -region left:$core_south-$rx_south -pin_names {probe_* kill_*}
  # The transmit pins face the east stage's region, whose registers drive
  # them. Spread over the strip's north half, their wires left the region
  # southwards through the 14.5 um strip, where nearly all of the top's
  # global-route overflow stood (runs/place_top.rst, section 15).
  set_io_pin_constraint -region right:$east_south-$core_north -pin_names {tx_*}
  set_io_pin_constraint -region right:$core_south-$centre -pin_names {parent_*}
  set_io_pin_constraint -region bottom:0-$hub -pin_names {apb_*}
  set_io_pin_constraint -region bottom:[expr {$hub + $slice_width}]-$east_edge -pin_names {scan_*}
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The first placement only seeds the pin placer.
step_start
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
step_report "Global placement for pin assignment"

apply_top_pin_constraints
place_pins {*}[pin_placement_arguments $design]

# The pair queue's credit leaves the queue's register and crosses to the
# parent search through the spine register. Left free, both registers
# stood beside the hub in run 32 (x of 128 and 93 um), while the queue's
# cells centred at x = 580 um, so the queue's pop, timed from the
# parent_ready port, crossed the die in the cycle that it was due
# (-101.6 ps after the clock tree). During timing-driven placement the
# queue's register is held at the queue's centre and the spine register
# midway between it and the search region, so each of the two wires gets
# a cycle of its own; both are free again for legalization.
proc hold_credit_registers {block status} {
  global centre
  set queue [$block findInst u_psearch.u_pair_queue.credit_reg]
  set spine [$block findInst u_psearch.spine_credit_reg]
  if {$queue eq "NULL" || $spine eq "NULL"} {
    utl::error FLW 206 "The pair queue's credit registers are not in the netlist."
  }
  if {$status eq "PLACED"} {
    $queue setPlacementStatus PLACED
    $spine setPlacementStatus PLACED
    return
  }
  set sum_x 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_psearch.u_pair_queue.*" [$inst getName]]} {
      set sum_x [expr {$sum_x + [lindex [$inst getLocation] 0]}]
      incr count
    }
  }
  set queue_x [expr {round($sum_x / $count)}]
  set search_east [ord::microns_to_dbu [expr {$::env(TOP_HUB_WIDTH) - $::env(HUB_FREE_WIDTH)}]]
  set spine_x [expr {($queue_x + $search_east) / 2}]
  set y [ord::microns_to_dbu $centre]
  $queue setLocation $queue_x $y
  $spine setLocation $spine_x $y
  $queue setPlacementStatus FIRM
  $spine setPlacementStatus FIRM
  utl::info FLW 207 [format "Credit registers held at x = %.1f and %.1f um." \
    [ord::dbu_to_microns $queue_x] [ord::dbu_to_microns $spine_x]]
}

# The scan enable's port buffer drives the test enable of every clock gate
# across the die. Run 55's timing-driven placement stopped in the resizer's
# rebuffering of that net (RSZ-2008, wire step options empty), so the net
# is left alone there and buffered by the repair after legalization.
set scan_enable_net [get_nets -of_objects \
  [get_pins -of_objects [get_cells -of_objects [get_nets scan_en]] -filter "direction == output"]]
set_dont_touch $scan_enable_net

# The timing-driven iterations weight nets only. Run 55 kept their repair,
# which at an overflow of 0.63 put 10,992 buffers on wires that were not yet
# spread, took the search region past its target density and diverged; the
# repair after legalization buffers the real wires.
hold_credit_registers $block FIRM
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -overflow $::env(PLACE_OVERFLOW) -routability_max_density $::env(ROUTABILITY_DENSITY) \
  -keep_resize_below_overflow $::env(KEEP_RESIZE_OVERFLOW)
step_report "Timing-driven global placement"
hold_credit_registers $block PLACED
adopt_region_cells $block $groups

# The regions' cells spread on to REGION_OVERFLOW while every free cell is
# held. Run 39 took the whole top below an overflow of 0.3, and the free
# cells in the strips between the slices diverged (half-perimeter wire
# from 1.4 to 12.8 m), while the regions alone reach 0.1. The placer
# starts from the cells' places, since -incremental places only unplaced
# cells.
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
  }
}
global_placement -skip_initial_place -density $::env(PLACE_DENSITY) -overflow $::env(REGION_OVERFLOW)
foreach inst $held_cells {
  $inst setPlacementStatus PLACED
}
step_report "Region spreading"

# The ring's stage regions spread again at STAGE_SPREAD_DENSITY, with the
# search region's cells held as well. At PLACE_DENSITY the middle stage's
# cells filled the north half of its region to 72% in 10 um bins and left
# the south half near 20%; the clock stage's tree and hold buffers then
# took the densest bin to 90.1% and global route to 96.4%, over the gate
# ahead of detailed routing (runs/place_top.rst, sections 38 and 40). The
# placer gives every region the same target density, and a region without
# a movable cell stops it (GPL-0304), so the search region is taken off for
# this step and made again after it, with the same box, group and cells.
# On run 41's placed database this step left the middle stage's bins at
# 42% to 52% (runs/place_top.rst, section 41).
proc stage_spreading {block groups density overflow} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  lassign [dict get $groups 1] group box
  set region [$group getRegion]
  set saved [list [$region getName] [$group getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region

  global_placement -skip_initial_place -density $density -overflow $overflow

  lassign $saved region_name group_name x0 y0 x1 y1 cells
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType EXCLUSIVE
  set box [odb::dbBox_create $region $x0 $y0 $x1 $y1]
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $cells {
    $group addInst $inst
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [list $group $box]
}
dict set groups 1 [stage_spreading $block $groups $::env(STAGE_SPREAD_DENSITY) $::env(REGION_OVERFLOW)]
step_report "Stage region spreading"

# Legalization moves what overlap global placement leaves into the strips
# and regions before repair; the stop overflow (PLACE_OVERFLOW) sets how
# much that is.
set legalize_args {-max_displacement {2000 400}}
detailed_placement {*}$legalize_args
step_report "Legalization"


# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The scan enable's net reaches 16,280 pins. The repair rebuilt its Steiner
# tree after every buffer it added, and had not finished after an hour (run
# 56), so the net is fanned out here by location instead: a buffer for each
# group of nearby loads, then buffers over those, until the port buffer
# drives a few. The repair then sizes the upper levels and mends their
# wires.
proc fan_out_by_location {net master bin limit prefix} {
  set block [ord::get_db_block]
  set level 0
  set created 0
  while {[llength [$net getITerms]] - 1 > $limit} {
    incr level
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set key [list [expr {$x / $bin}] [expr {$y / $bin}]]
      dict lappend groups $key $iterm
    }
    dict for {key loads} $groups {
      set loads [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
      for {set first 0} {$first < [llength $loads]} {incr first $limit} {
        set part [lrange $loads $first [expr {$first + $limit - 1}]]
        incr created
        set name ${prefix}_${level}_$created
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block ${name}_out]
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
          lassign [[$iterm getInst] getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          $iterm disconnect
          $iterm connect $output
        }
        set count [llength $part]
        $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
      }
    }
    set bin [expr {$bin * 4}]
  }
  utl::info FLW 209 "Net [$net getName] fanned out by $created buffers in $level levels."
}

set scan_enable_master [[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)]
unset_dont_touch $scan_enable_net
fan_out_by_location [[ord::get_db_block] findNet [get_full_name $scan_enable_net]] $scan_enable_master \
  [ord::microns_to_dbu $::env(SCAN_ENABLE_BIN)] $::env(SCAN_ENABLE_FANOUT) scan_enable_tree
step_report "Scan enable tree"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repair puts buffers on the wires' Steiner points, and on this top
# most of those lie over a slice. In run 59, 10,008 cells stood over the
# slices after repair, and the legalizer's diamond search from each of
# them took 3,319 s and moved cells up to 139 um, which lost 586 ps (from
# -306.5 to -892.3 ps). Such cells are first moved to the nearest edge of
# their slice's halo, so that the legalizer only spreads them along the
# channel beside it.
proc move_off_slices {block} {
  lassign $::env(MACRO_HALO) halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set centre_x [expr {$x + $width / 2}]
    set centre_y [expr {$y + $height / 2}]
    foreach box $boxes {
      lassign $box west south east north
      if {$centre_x <= $west || $centre_x >= $east || $centre_y <= $south || $centre_y >= $north} {
        continue
      }
      set distances [list [expr {$centre_x - $west}] [expr {$east - $centre_x}] \
        [expr {$centre_y - $south}] [expr {$north - $centre_y}]]
      set nearest [lindex [lsort -integer $distances] 0]
      switch [lsearch -exact $distances $nearest] {
        0 { set x [expr {$west - $width}] }
        1 { set x $east }
        2 { set y [expr {$south - $height}] }
        3 { set y $north }
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  utl::info FLW 211 "Cells moved off the slices: $moved."
}

# The last-gasp sizing pass stays in: run 25 ended 10.9 ps beyond the
# placed target, on paths of the parent search whose cells it can resize.
repair_design
repair_timing -setup
step_report "Repair"
adopt_region_cells $block $groups

# Restart point for trials of the detailed placement, outside make's stamps
write_db [file rootname $::env(OUTPUT)]_repair.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

move_off_slices $block
detailed_placement {*}$legalize_args
step_report "Detailed placement"

# A second repair on the legal placement mends what the moves to the
# channels cost; its own buffers move off the slices in the same way.
estimate_parasitics -placement
report_worst_slack -max -digits 1
repair_design
repair_timing -setup
adopt_region_cells $block $groups
move_off_slices $block
step_report "Second repair"

detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
step_report "Final detailed placement"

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
# carries no guides. The clock net is left out, because it has no tree yet
# and its 1,270 pins stopped FastRoute with GRT-0229 (runs/place_top.rst,
# section 14).
source [file dirname [info script]]/top_route.tcl
global_route -verbose -skip_large_fanout_nets 1000 -congestion_report_file $reports/4_place_congestion.rpt
step_report "Global route"

source [file dirname [info script]]/congestion_map.tcl
write_congestion_map $reports/4_place_congestion_map.txt {M2 M3 M4 M5 M6 M7} 15
step_report "Congestion map"
