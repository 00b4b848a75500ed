# ============================================================================
# pdn.tcl
# Supply grid of the slice and the top
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
read_db $::env(INPUT)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# M1 and M2 rails follow the rows, and M5 straps run the full height over
# the SRAMs, whose M1 to M4 are obstructed. The straps are the slice's
# supply pins, where the top's M6 lands.
if {$design eq "fxu_slice"} {
  set strap_pitch $::env(SLICE_STRAP_PITCH)

  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # The SRAM supply pins are M4 bars across the macro, met by the M5 straps
  define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's own rows get M1 and M2 rails and M5 straps outside the slices.
# M6 runs east to west across everything and lands on the slices' M5 pins;
# M7 runs north to south and carries the supply pins.
if {$design eq "fxu_top"} {
  set strap_pitch $::env(TOP_STRAP_PITCH)

  define_pdn_grid -name core -voltage_domains CORE -pins M7
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Default V6 arrays stand 34 nm apart, and the kit's deck wants 45 nm
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

  define_pdn_grid -name slice -macro -cells fxu_slice -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
  add_pdn_connect -grid slice -layers {M5 M6}
}

pdngen

write_db $::env(OUTPUT)
