# ============================================================================
# final.tcl
# Fill, final database, parasitics, netlist and reports
# ============================================================================

source [file dirname [info script]]/common.tcl

set design $::env(DESIGN)
set reports $::env(REPORTS)
set out_dir [file dirname $::env(OUTPUT)]
file mkdir $reports

read_db $::env(INPUT)
read_platform_liberty {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_platform_rc

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers of every Vt, because the filler placer matches the implant of the
# cells beside each gap
set fillers {}
foreach vt $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $::env(OUTPUT)
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v

# ----------------------------------------------------------------------------
# Parasitics and reports
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef

foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/6_final.spef
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
  -fields {slew cap input_pins fanout} -format full_clock_expanded > $reports/6_final_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_design_area
