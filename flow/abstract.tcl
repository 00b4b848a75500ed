# ============================================================================
# abstract.tcl
# Slice LEF and one Liberty view per corner
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set corner $::env(CORNER)
read_db $::env(INPUT)

if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

read_platform_liberty $corner
read_platform_rc

# write_timing_model counts an input's driving cell into every arc from that
# port, which the top then counts a second time behind its own driver. The
# constraints leave set_driving_cell out when timing_view is set.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)
