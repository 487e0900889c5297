# ============================================================================
# global_place.tcl  -  global placement and scan stitching
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven

source $::env(SCRIPTS_DIR)/scan_stitch.tcl

# Timing-driven placement adds buffers, which need their supply pins joined.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $stage_dir/gpl.odb
