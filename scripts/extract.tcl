# ============================================================================
# extract.tcl  -  parasitics of a routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and the ECO reads the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
file delete $level.totCap
