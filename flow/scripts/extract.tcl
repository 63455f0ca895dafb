# ============================================================================
# extract.tcl
# Parasitics of the routed kortrijk_spn
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Extraction rewrites the wires of the database in memory and drops the
# router's patches, so it runs in a session of its own that writes nothing
# but the SPEF
open_stage 5_route.odb
set_parasitics

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_build/5_route.spef
