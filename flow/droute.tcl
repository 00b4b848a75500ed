# ============================================================================
# droute.tcl
# Detailed route on the global route's guides
# ============================================================================

source [file dirname [info script]]/common.tcl

set reports $::env(REPORTS)
file mkdir $reports

read_db $::env(INPUT)

lassign [split $::env(ROUTING_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer

# The slice reaches one or two violations by the 30th iteration and then
# stalls for hours, so the router stops there and the ECO stage's route
# clears the rest.
step_start
detailed_route -output_drc $reports/6_droute_drc.rpt -verbose 1 -droute_end_iter 30
step_report "Detailed route"

write_db $::env(OUTPUT)
