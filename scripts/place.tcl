# ============================================================================
# place.tcl  -  port buffers, repair and detailed placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Cells barred from repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
estimate_parasitics -placement

# ============================================================================
# Ports and electrical repair
# ============================================================================
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Setup repair
# ============================================================================
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10000

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ============================================================================
# Reports at the slow corner
# ============================================================================
estimate_parasitics -placement
source $::env(SCRIPTS_DIR)/report.tcl

write_db $stage_dir/place.odb
