# ============================================================================
# estimate.tcl
# Netlist and estimated parasitics of a placed database
# ============================================================================

source [file dirname [info script]]/common.tcl

# Flat timing needs parasitics of the top before it is routed, so the
# placement estimate is written as SPEF beside the placed netlist.
read_db $::env(INPUT)
read_platform_liberty slow
read_platform_rc
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
