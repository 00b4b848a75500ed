# ============================================================================
# place.tcl
# Global placement, repair and detailed placement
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

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers go before timing-driven placement, which rebuffers.
# The first placement only seeds the pin placer.
step_start
remove_buffers
buffer_ports
global_placement -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW)
step_report "Global placement for pin assignment"

apply_pin_constraints $design
place_pins {*}[pin_placement_arguments $design]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -overflow $::env(PLACE_OVERFLOW)
step_report "Timing-driven global placement"

# The top's cells stand in strips between the slices, where the placer
# diverges before it reaches a low overflow. It stops earlier there, and
# legalization moves the remaining overlap into the strips before repair.
set legalize_args {}
if {$::env(PLACE_OVERFLOW) > 0.1} {
  set legalize_args {-max_displacement {2000 400}}
  detailed_placement {*}$legalize_args
  step_report "Legalization"
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
repair_timing -setup -skip_last_gasp
step_report "Repair"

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
global_route -verbose -congestion_report_file $reports/4_place_congestion.rpt -allow_congestion
step_report "Global route"
