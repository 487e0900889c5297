# ============================================================================
# detail_route.tcl  -  detailed routing and antenna check
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set reports $stage_dir/reports

if {![grt::have_routes]} {
  # The global routes are not kept in the database, so they are made again
  # from the guides' inputs, as the previous stage left them.
  global_route -congestion_report_file $reports/drt_grt_congestion.rpt
}

# Grid vias at the pins
source $::env(SCRIPTS_DIR)/grid_vias.tcl
puts "detail_route: [remove_pin_stacks $block] grid vias removed beside signal pins"
# Stacks that the grid lacks away from the pins are added before routing, so
# that the router routes round them. Added after routing, in the ECO, they
# sat on routed wires, and the ECO's route of the setup partition then kept
# 5 faults and stopped on pins without access points (DRT-1231).
puts "detail_route: [add_rail_stacks $block] rail via stacks added"

# Detailed route
# The routing layers are those set at the floorplan and kept in the database.
# DRT_ARGS caps the passes of a level whose last faults do not clear: the
# top's first route held at 15 faults on partition and sensor pins from its
# fifth pass on, and each full pass took 7 minutes.
set route_args [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : {}}]
detailed_route -output_drc $reports/drt_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$route_args

# Antennas
# The kit's technology LEF has no antenna rules, so this reports what the
# rules give, and the report is kept with the stage.
check_antennas -report_file $reports/drt_antennas.rpt

if {![design_is_routed]} {
  error "detail_route: the design has unrouted nets"
}

report_design_area
write_db $stage_dir/route.odb
