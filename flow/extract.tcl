# ============================================================================
# extract.tcl
# Parasitics of a routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

# Extraction drops the router's patch wires from the database in memory,
# so it runs in a session of its own that writes nothing else.
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT)
