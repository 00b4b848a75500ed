# ============================================================================
# fxu_slice.shift.sdc
# Slice scan shift mode
# ============================================================================

# The SRAM Liberty is in ns and pF. Command units are set here in case it is
# the first library that the tool reads.
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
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

# The top's 3 ns plus up to 0.5 ns across its own wiring. Scan enable is
# left free and takes the same budget, so that it is timed to every SE pin
# and clock gate test enable against the shift clock.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3500 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 3500 $outputs
set_output_delay {*}$outside -min 0    $outputs
