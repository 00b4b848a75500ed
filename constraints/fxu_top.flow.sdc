# ============================================================================
# fxu_top.flow.sdc
# Top constraints with scan enable free
# ============================================================================

# The SRAM Liberty is in ns and pF. Command units are set here in case it is
# the first library that the tool reads.
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 888   [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# APB requests and the APB reset enter the core only through two-flop
# synchronizers, with the request data held stable until the synchronized
# toggle is seen. Bounded to one core period, and hold is not checked
# between the asynchronous clocks.
set_max_delay 888 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Responses, acknowledges and the core reset return the same way
set_max_delay 888 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]

# The slices' timing views give their pins no slew limit, so without a
# limit of the design's own the top left a lane broadcast to six slices
# on one repeater, with 1.5 ns of slew at the slice pins, and timed it
# through the views' setup tables at their edge. The kit's own limit of
# 320 ps (its Liberty's default_max_transition) now holds at every pin.
set_max_transition 320 [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets, core clock
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ring receive, west edge
set rx_inputs [get_ports -filter "direction == input" rx_*]
set_input_delay  {*}$core -max 355 $rx_inputs
set_input_delay  {*}$core -min 0   $rx_inputs
set_output_delay {*}$core -max 355 [get_ports rx_ready]
set_output_delay {*}$core -min 0   [get_ports rx_ready]

# Ring transmit, east edge
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_output_delay {*}$core -max 355 $tx_outputs
set_output_delay {*}$core -min 0   $tx_outputs
set_input_delay  {*}$core -max 355 [get_ports tx_ready]
set_input_delay  {*}$core -min 0   [get_ports tx_ready]

# Fetcher probe stream, west edge
set probe_inputs  [get_ports -filter "direction == input" probe_*]
set probe_outputs [get_ports -filter "direction == output" probe_*]
set_input_delay  {*}$core -max 445 $probe_inputs
set_input_delay  {*}$core -min 0   $probe_inputs
set_output_delay {*}$core -max 445 $probe_outputs
set_output_delay {*}$core -min 0   $probe_outputs

# Kill, west edge
set_output_delay {*}$core -max 445 [get_ports kill_*]
set_output_delay {*}$core -min 0   [get_ports kill_*]

# Parent results, east edge
set parent_outputs [get_ports -filter "direction == output" parent_*]
set_output_delay {*}$core -max 400 $parent_outputs
set_output_delay {*}$core -min 0   $parent_outputs
set_input_delay  {*}$core -max 400 [get_ports parent_ready]
set_input_delay  {*}$core -min 0   [get_ports parent_ready]

# Reset and scan, south edge. The last chain holds the APB registers and
# shifts on apb_clk, so its scan ports have APB budgets below.
set apb_scan_ports [get_ports {scan_in[88] scan_out[88]}]
set south_inputs {}
foreach port [get_ports {rst_n scan_en scan_in*}] {
  if {$port ni $apb_scan_ports} {
    lappend south_inputs $port
  }
}
set scan_outputs {}
foreach port [get_ports scan_out*] {
  if {$port ni $apb_scan_ports} {
    lappend scan_outputs $port
  }
}
set_input_delay  {*}$core -max 444 $south_inputs
set_input_delay  {*}$core -min 0   $south_inputs
set_output_delay {*}$core -max 444 $scan_outputs
set_output_delay {*}$core -min 0   $scan_outputs

# Scan enable is free in the flow so that repair also sees the shift
# paths, and its setup against the core clock then never applies: it is
# held at 0 in functional mode, and in shift mode it changes between
# bursts of the 10 ns test clock, against which the shift mode times it
# for setup and hold. The functional mode sets fxu_mode and keeps every
# check, and the shift mode has a file of its own. Hold from scan enable
# into chain 88 and the APB request gate crosses to apb_clk here, so the
# flow does not repair it.
if {![info exists ::fxu_mode]} {
  set_false_path -setup -from [get_ports scan_en]
}

# The scan data pins keep their setup checks in the flow: sign-off's
# functional mode times them against the core clock, and run 40's worst
# functional path was a scan input that repair had not seen (-153.8 ps at
# a slice's scan pin, runs/place_top.rst, section 35).

# ----------------------------------------------------------------------------
# Port budgets, APB clock
# ----------------------------------------------------------------------------

set apb [at_mean_arrival apb_clk]

# APB, south edge at the west end. Half the period is given to each side
# because the bridge samples the read data on the next edge.
set apb_inputs  [get_ports -filter "direction == input" {apb_reset_n apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[88]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[88]}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
