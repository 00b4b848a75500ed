# ============================================================================
# fxu_slice.flow.sdc
# Slice constraints with scan enable free
# ============================================================================

# The SRAM Liberty is in ns and pF. Command units are set here in case it is
# the first library that the tool reads.
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Boundary
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]

# Timing views are written with timing_view set to 1 and no driving cell,
# because write_timing_model counts the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hub to slice, up to 520 um of spine
set lane_inputs [get_ports -filter "direction == input" {lane_* ret_credit}]
set_input_delay {*}$outside -max 320 $lane_inputs
set_input_delay {*}$outside -min 0   $lane_inputs

# Forward path, reset pipeline and scan, up to 300 um
set near_inputs [get_ports -filter "direction == input" {flit_* rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 230 $near_inputs
set_input_delay {*}$outside -min 0   $near_inputs

# Returns and credits to the hub, up to 520 um
set hub_outputs [get_ports -filter "direction == output" {ret_* lane_credit flit_credit scan_out*}]
set_output_delay {*}$outside -max 270 $hub_outputs
set_output_delay {*}$outside -min 0   $hub_outputs

# Level status to the mode controller, up to 680 um
set level_outputs [get_ports lvl_*]
set_output_delay {*}$outside -max 350 $level_outputs
set_output_delay {*}$outside -min 0   $level_outputs
