# ============================================================================
# fxu_top.func.sdc
# Top functional mode
# ============================================================================

# Functional mode holds scan enable low
set_case_analysis 0 [get_ports scan_en]
set ::fxu_mode func

source [file join [file dirname [info script]] fxu_top.flow.sdc]
