# ============================================================================
# common.tcl
# ASAP7 views, corners and pin constraints
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set vt_flavours {R L SL}
set liberty_corner_tags {slow SS typical TT fast FF}
set sram_masters {fakeram_256x64}

proc read_platform_lefs {} {
  global platform_dir vt_flavours sram_masters

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $sram_masters {
    read_lef $platform_dir/lef/$sram.lef
  }
  if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
    read_lef $::env(BLOCK_LEF)
  }
}

# The SRAM has a typical view only, so the same file serves every corner.
# Hardened blocks come as one Liberty file a corner (BLOCK_LIB_<corner>).
proc read_platform_liberty {corners} {
  global platform_dir vt_flavours liberty_corner_tags sram_masters

  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get $liberty_corner_tags $corner]
    foreach vt $vt_flavours {
      set library $platform_dir/lib/NLDM/asap7sc7p5t
      read_liberty -corner $corner ${library}_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner ${library}_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner ${library}_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner ${library}_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner ${library}_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach sram $sram_masters {
      read_liberty -corner $corner $platform_dir/lib/NLDM/$sram.lib
    }
    set block_lib BLOCK_LIB_[string toupper $corner]
    if {[info exists ::env($block_lib)] && $::env($block_lib) ne ""} {
      read_liberty -corner $corner $::env($block_lib)
    }
  }
}

proc read_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# The kit's Liberty carries timing groups on output pins that OpenSTA warns
# about once per cell and flavour.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Cell selection
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and the kit's fractional drives crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set hold_buffer_master BUFx2_ASAP7_75t_R
set tap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pin constraints
# ----------------------------------------------------------------------------

proc slice_width {} {
  set master [[ord::get_db] findMaster fxu_slice]
  return [ord::dbu_to_microns [$master getWidth]]
}

# Used by the floorplan and again by placement, which re-places the pins
# once the cells have positions. Clock and reset are fixed beforehand.
proc apply_pin_constraints {design} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]

  if {$design eq "fxu_slice"} {
    set_io_pin_constraint -region top:* -pin_names {*}
    return
  }

  set hub $::env(TOP_HUB_WIDTH)
  set slice_width [slice_width]
  set east_edge [expr {$die_width - $::env(TOP_EAST_WIDTH)}]

  set_io_pin_constraint -region left:* -pin_names {rx_* probe_* kill_*}
  set_io_pin_constraint -region right:* -pin_names {tx_* parent_*}
  set_io_pin_constraint -region bottom:0-$hub -pin_names {apb_*}
  set_io_pin_constraint -region bottom:[expr {$hub + $slice_width}]-$east_edge -pin_names {scan_*}
}

# Slice pins stay on M5, the slice's top layer. At the top, pins may sit on
# the south edge only in the hub, the vertical channels and the east strip,
# where the top has rows and wiring of its own.
proc pin_placement_arguments {design} {
  if {$design eq "fxu_slice"} {
    return {-hor_layers M4 -ver_layers M5 -exclude left:* -exclude right:* -exclude bottom:*}
  }
  set hub $::env(TOP_HUB_WIDTH)
  set channel $::env(TOP_CHANNEL)
  set slice_width [slice_width]
  set exclusions {-hor_layers {M4 M6} -ver_layers {M5 M7} -exclude top:*}
  for {set column 0} {$column < 4} {incr column} {
    set west [expr {$hub + $column * ($slice_width + $channel)}]
    lappend exclusions -exclude bottom:$west-[expr {$west + $slice_width}]
  }
  return $exclusions
}

# ----------------------------------------------------------------------------
# Step times
# ----------------------------------------------------------------------------

proc step_start {} {
  set ::step_clock [clock seconds]
}

proc step_report {label} {
  set now [clock seconds]
  utl::info FLW 1 "$label: [expr {$now - $::step_clock}] s."
  set ::step_clock $now
}
