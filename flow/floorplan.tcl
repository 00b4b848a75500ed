# ============================================================================
# floorplan.tcl
# Outline, macros, rows, taps and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)

read_platform_lefs
read_platform_liberty slow
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------

# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and Vt.
# SI is looped to the flop's own QN until the chains are stitched: that loads
# QN as a chain will, adds no cells and holds the state in shift mode.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master_name]} {
    continue
  }
  if {![regexp {^DFF([HL])QN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 101 "[$inst getName]: $master_name has no scan twin in the kit."
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  [$scan_inst findITerm D] connect $data
  [$scan_inst findITerm CLK] connect $clock
  [$scan_inst findITerm QN] connect $output
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $output
  incr swapped
}
utl::info FLW 102 "Scan flip-flops swapped in: $swapped."

foreach tie_cell {TIELOx1 TIEHIx1} tie_pin {L H} {
  foreach lib_pin [get_lib_pins -quiet */${tie_cell}_ASAP7_75t_*/$tie_pin] {
    repair_tie_fanout $lib_pin
  }
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

set site_width 0.054
set row_height 0.27
set width_grid 0.432
set height_grid 0.54
set macro_grid 2.16
set row_margin 0.27
set edge_margin 0.432
set m4_pitch 0.048

# ----------------------------------------------------------------------------
# Slice outline
# ----------------------------------------------------------------------------

if {$design eq "fxu_slice"} {
  set cell_area 0.0
  set macro_area 0.0
  set sram_inputs 0
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [master_area $master]}]
      lappend srams $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set lib_pin [get_lib_pins */[$master getName]/[$mterm getName]]
        if {![get_property $lib_pin is_clock]} {
          incr sram_inputs
        }
      }
    } else {
      set cell_area [expr {$cell_area + [master_area $master]}]
    }
  }
  if {[llength $srams] != 8} {
    utl::error FLW 103 "Expected 8 SRAM macros in $design, found [llength $srams]."
  }

  # Hold allowance: buffers that the SRAM inputs will need after the tree
  set buffers_per_input $::env(HOLD_BUFFERS_PER_INPUT)
  set buffer_area [master_area [$db findMaster $hold_buffer_master]]
  set hold_area [expr {$sram_inputs * $buffers_per_input * $buffer_area}]
  set utilization $::env(UTILIZATION)
  set core_area [expr {($cell_area + $macro_area + $hold_area) / $utilization}]

  # The outline is the core plus one row above and below and eight sites
  # either side. That keeps the outermost rails and their via stacks inside
  # the die, and the rails off its edge, where they would become supply
  # pins. The top stays 2:1 when a slice's outline is this much taller than
  # wide.
  set height_excess [expr {($::env(TOP_HUB_WIDTH) + $::env(TOP_CHANNEL) + $::env(TOP_EAST_WIDTH)) / 4.0}]
  set core_excess [expr {$height_excess + 2 * $edge_margin - 2 * $row_margin}]
  set derived_width [expr {(-$core_excess + sqrt($core_excess ** 2 + 4 * $core_area)) / 2}]

  if {[info exists ::env(SLICE_OUTLINE)] && $::env(SLICE_OUTLINE) ne ""} {
    lassign $::env(SLICE_OUTLINE) die_width die_height
    set core_height [expr {$die_height - 2 * $row_margin}]
  } else {
    set die_width [snap_up [expr {$derived_width + 2 * $edge_margin}] $width_grid]
    set core_height [snap_up [expr {$derived_width + $core_excess}] $height_grid]
    set die_height [expr {$core_height + 2 * $row_margin}]
  }
  set core_width [expr {$die_width - 2 * $edge_margin}]
  set core_utilization [expr {($cell_area + $macro_area + $hold_area) / ($core_width * $core_height)}]

  utl::info FLW 104 [format "Cells %.1f um2, SRAMs %.1f um2, hold allowance %.1f um2 (%d inputs x %d x %.4f um2)." \
    $cell_area $macro_area $hold_area $sram_inputs $buffers_per_input $buffer_area]
  utl::info FLW 105 [format "Core for %.0f%%: %.1f um2, derived %.2f x %.2f um, core %.3f x %.3f um at %.1f%%, outline %.3f x %.3f um." \
    [expr {100 * $utilization}] $core_area $derived_width [expr {$derived_width + $core_excess}] \
    $core_width $core_height [expr {100 * $core_utilization}] $die_width $die_height]

  if {$core_utilization > $utilization + 0.005} {
    utl::error FLW 106 [format "Outline %.3f x %.3f um gives %.1f%%, over the %.0f%% target." \
      $die_width $die_height [expr {100 * $core_utilization}] [expr {100 * $utilization}]]
  }

  set core_top [expr {$row_margin + $core_height}]
  set core_east [expr {$edge_margin + $core_width}]
  initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$edge_margin $row_margin $core_east $core_top" -site asap7sc7p5t
  source $platform_dir/openRoad/make_tracks.tcl

  # --------------------------------------------------------------------------
  # SRAM columns
  # --------------------------------------------------------------------------

  # Natural order of the instance names gives bank, then parity.
  set srams [lsort -command {apply {{a b} {
    set left [regexp -all -inline {\d+} [$a getName]]
    set right [regexp -all -inline {\d+} [$b getName]]
    foreach l $left r $right {
      if {$l eq "" || $r eq ""} { break }
      if {$l != $r} { return [expr {$l < $r ? -1 : 1}] }
    }
    return [string compare [$a getName] [$b getName]]
  }}} $srams]

  set sram_master [[lindex $srams 0] getMaster]
  set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
  set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
  set sram_pitch [snap_up $sram_height $macro_grid]
  set logic_channel $::env(SLICE_LOGIC_CHANNEL)

  set needed_width [expr {4 * $sram_width + 2 * $logic_channel}]
  set needed_height [expr {2 * $sram_pitch + $::env(SLICE_MIN_BAND)}]
  if {$needed_width > $core_width || $needed_height > $core_height} {
    utl::error FLW 107 "SRAM columns need $needed_width x $needed_height um, core is $core_width x $core_height um."
  }

  # The SRAM pins sit on M4 tracks when the origin is on the M4 pitch
  set columns_base [snap_up $row_margin $m4_pitch]

  # Columns 0 and 2 are mirrored (MY) so that their pins, on the west edge
  # in R0, face the logic channel between them and the next column. Columns
  # 1 and 2 stand back to back, their halos touching, because a strip
  # between two pinless edges would hold cells that reach the channels only
  # across the SRAMs, where M2 to M4 are blocked. The width left over goes to
  # the two channels.
  lassign $::env(MACRO_HALO) halo_x halo_y
  set pair_gap [snap_up [expr {2 * $halo_x}] $site_width]
  set east_column [snap_down [expr {$core_east - $sram_width}] $site_width]
  set logic_channel [snap_down [expr {($core_width - 4 * $sram_width - $pair_gap) / 2}] $site_width]
  if {$logic_channel < $::env(SLICE_LOGIC_CHANNEL)} {
    utl::error FLW 113 "Logic channels of $logic_channel um, under the $::env(SLICE_LOGIC_CHANNEL) um needed."
  }
  set west_pair [expr {$edge_margin + $sram_width + $logic_channel}]
  set column_x [list $edge_margin $west_pair \
    [expr {$west_pair + $sram_width + $pair_gap}] $east_column]
  set column_orientation {MY R0 MY R0}

  set index 0
  foreach sram $srams {
    set column [expr {$index / 2}]
    set level [expr {$index % 2}]
    place_macro -macro_name [$sram getName] \
      -location [list [lindex $column_x $column] [expr {$columns_base + $level * $sram_pitch}]] \
      -orientation [lindex $column_orientation $column]
    $sram setPlacementStatus FIRM
    incr index
  }

  set channel_west [list [expr {[lindex $column_x 0] + $sram_width}] [expr {[lindex $column_x 2] + $sram_width}]]
  set columns_top [expr {$columns_base + $sram_pitch + $sram_height}]
  utl::info FLW 108 [format "SRAM columns at x = %s um, logic channels %.2f um, back-to-back gap %.2f um, band %.2f um." \
    $column_x $logic_channel [expr {[lindex $column_x 2] - [lindex $column_x 1] - $sram_width}] \
    [expr {$core_top - $columns_top}]]

  # --------------------------------------------------------------------------
  # Rows, taps and keep-outs
  # --------------------------------------------------------------------------

  lassign $::env(MACRO_HALO) halo_x halo_y
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

  # Hold strip: a soft blockage in front of every pin edge keeps global
  # placement out, so that the hold buffers of each SRAM input land beside
  # the pins later. Legalization and repair may still use it.
  set hold_strip [snap_up [expr {$sram_inputs / 8.0 * $buffers_per_input * $buffer_area / ($sram_height * $utilization)}] $site_width]
  foreach sram $srams {
    set box [$sram getBBox]
    set south [ord::dbu_to_microns [$box yMin]]
    set north [ord::dbu_to_microns [$box yMax]]
    if {[$sram getOrient] eq "MY"} {
      set edge [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}]
      create_blockage -region [list $edge $south [expr {$edge + $hold_strip}] $north] -soft
    } else {
      set edge [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}]
      create_blockage -region [list [expr {$edge - $hold_strip}] $south $edge $north] -soft
    }
  }

  # Channel mouths: soft blockages over the top of each logic channel,
  # where its wiring turns into the band. The placer otherwise packs them
  # full and global routing overflows there first.
  set mouth_depth $::env(SLICE_MOUTH_DEPTH)
  foreach west $channel_west {
    create_blockage -region [list $west [expr {$columns_top - $mouth_depth}] \
      [expr {$west + $logic_channel}] $columns_top] -soft
  }
  utl::info FLW 109 [format "Halo %.3f x %.3f um, hold strip %.3f um, mouth blockages %.1f um deep." \
    $halo_x $halo_y $hold_strip $mouth_depth]

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  # The spine edge is the north edge. The clock pin is fixed at its middle,
  # on an M5 track.
  set clock_x [expr {round(($die_width / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x $die_height] -pin_size {0.024 0.288} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------

if {$design eq "fxu_top"} {
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fxu_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    utl::error FLW 110 "Expected 8 instances of fxu_slice in $design, found [llength $slices]."
  }

  set slice_master [[lindex $slices 0] getMaster]
  set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
  set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

  set hub $::env(TOP_HUB_WIDTH)
  set channel $::env(TOP_CHANNEL)
  set die_width [expr {$hub + 4 * $slice_width + 3 * $channel + $::env(TOP_EAST_WIDTH)}]
  set core_height [snap_up [expr {2 * $slice_height + $channel}] $row_height]
  set die_height [expr {$core_height + 2 * $row_margin}]
  utl::info FLW 111 [format "Slice %.3f x %.3f um, die %.3f x %.3f um (aspect %.2f)." \
    $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]

  initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "$edge_margin $row_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $row_margin}]" \
    -site asap7sc7p5t
  source $platform_dir/openRoad/make_tracks.tcl

  # --------------------------------------------------------------------------
  # Slices
  # --------------------------------------------------------------------------

  # Slice s stands in column s mod 4 and row s div 4, north row first. The
  # north row is mirrored (MX) so that every slice's pins face the spine.
  foreach slice $slices {
    set number [regexp -inline {\d+} [$slice getName]]
    if {$number eq "" || $number > 7} {
      utl::error FLW 112 "Slice instance [$slice getName] carries no index from 0 to 7."
    }
    set column [expr {$number % 4}]
    set row [expr {$number / 4}]
    set x [expr {$hub + $column * ($slice_width + $channel)}]
    if {$row == 0} {
      set y [expr {$row_margin + $slice_height + $channel}]
      place_macro -macro_name [$slice getName] -location [list $x $y] -orientation MX
    } else {
      place_macro -macro_name [$slice getName] -location [list $x $row_margin] -orientation R0
    }
    $slice setPlacementStatus FIRM
  }

  # --------------------------------------------------------------------------
  # Rows and taps
  # --------------------------------------------------------------------------

  # Rows are cut around the slices, so the top's cells can stand only in
  # the hub, the east strip, the spine and the channels.
  lassign $::env(MACRO_HALO) halo_x halo_y
  tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

  # --------------------------------------------------------------------------
  # Pins
  # --------------------------------------------------------------------------

  # Clock and reset enter on the south edge at the central channel, where
  # the clock rises to its root in the middle of the spine.
  set centre [expr {$hub + 2 * $slice_width + 1.5 * $channel}]
  set clock_x [expr {round(($centre - 0.012) / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.288} -force_to_die_boundary
  place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 0.96}] 0] -pin_size {0.024 0.288} -force_to_die_boundary
}

apply_pin_constraints $design
place_pins {*}[pin_placement_arguments $design]

write_db $::env(OUTPUT)
