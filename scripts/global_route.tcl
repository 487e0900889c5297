# ============================================================================
# global_route.tcl  -  global routing, repair and timing at route estimates
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $stage_dir/reports

# Global route
# Signals run on M2 to M6 and clocks on M4 to M6 (M7 at the top), as set at
# the floorplan.
# Every cell's pin access falls on M2 and M3, so those keep the most room
# for detailed routing; the grid's straps on M5 and M6 are already blocked.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M6 0.15

# GRT_ARGS adds level arguments. The top takes -resistance_aware, which put
# its long nets on the upper layers and took setup at this stage from -201
# to -130 ps (TNS from -131 to -48 ns).
set route_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : {}}]
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose {*}$route_args

# Nets of an ideal clock get no parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC)
set report_stage grt_estimate
source $::env(SCRIPTS_DIR)/route_report.tcl

# Repair at route parasitics
# Repaired nets are rerouted only at the end of a round, and the slice lost
# a further 19 ps there after one round, so a second round follows.
# GRT_REPAIR replaces the repair arguments of a level, and an empty value
# skips the repair.
set repair_args [expr {[info exists ::env(GRT_REPAIR)] ? $::env(GRT_REPAIR) \
  : "-setup -hold -setup_margin 5 -hold_margin 10 -repair_tns 100 -max_passes 10000"}]
# GRT_DESIGN gives a level without timing repair here one round of
# electrical repair, with its own margins.
set design_args [expr {[info exists ::env(GRT_DESIGN)] ? $::env(GRT_DESIGN) : "-slew_margin 20 -cap_margin 20"}]
set rounds [expr {[llength $repair_args] ? {1 2} : ([info exists ::env(GRT_DESIGN)] ? {1} : {})}]
foreach round $rounds {
  global_route -start_incremental
  repair_design {*}$design_args
  if {[llength $repair_args]} {
    repair_timing {*}$repair_args
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
}

check_placement -verbose
global_connect

write_db $stage_dir/grt.odb

# Reports at the slow corner
report_design_area
set report_stage grt
source $::env(SCRIPTS_DIR)/route_report.tcl

