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
# The top's flow mode holds test_mode by case analysis, which hides its net
# from buffering and repair, so the hold is lifted for the electrical repair.
set held_ports [expr {$level eq "dtu_top" ? [get_ports test_mode] : {}}]
foreach port $held_ports {
  unset_case_analysis $port
}
buffer_ports -inputs -outputs
repair_design -slew_margin 20 -cap_margin 20
foreach port $held_ports {
  set_case_analysis 0 $port
}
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
