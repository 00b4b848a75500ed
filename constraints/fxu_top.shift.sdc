# ============================================================================
# fxu_top.shift.sdc
# Top scan shift mode
# ============================================================================

# The SRAM Liberty is in ns and pF. Command units are set here in case it is
# the first library that the tool reads.
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# The clocks stay asynchronous in shift. APB requests and the APB reset enter
# the core only through two-flop synchronizers, with the request data held
# stable until the synchronized toggle is seen. Bounded to one core period,
# and hold is not checked on the crossings between the asynchronous clocks.
set apb_crossings [get_cells {u_apb.request_toggle_reg u_apb.apb_reset_reg u_apb.request_word*
  u_apb.request_write_reg u_apb.request_wdata*}]
set_max_delay 888 -ignore_clock_latency -from $apb_crossings -to [get_clocks clk]
set_false_path -hold -from $apb_crossings -to [get_clocks clk]

# Responses, acknowledges and the core reset return the same way
set core_crossings [get_cells {u_apb.ack_toggle_reg u_reset_pipe.core_reset_reg u_apb.response_data*
  u_apb.response_error_reg}]
set_max_delay 888 -ignore_clock_latency -from $core_crossings -to [get_clocks apb_clk]
set_false_path -hold -from $core_crossings -to [get_clocks apb_clk]

# Unlike the functional mode, the bounds start at the crossing registers
# and not at the clocks. Scan enable is free here and timed against clk, and
# it also drives chain 88 and the APB request gate. A bound of one core
# period would hold those paths to less than the 3 ns input budget, so they
# are timed against apb_clk for setup and hold.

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
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival apb_clk]

# The last chain holds the APB registers and shifts on apb_clk
set apb_inputs  [get_ports -filter "direction == input" {apb_reset_n apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[88]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[88]}]
set_input_delay  {*}$apb -max 3000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# Every other port against clk, scan enable included
set core_inputs {}
foreach port [all_inputs -no_clocks] {
  if {$port ni $apb_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $apb_outputs} {
    lappend core_outputs $port
  }
}
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
