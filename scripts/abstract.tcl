# ============================================================================
# abstract.tcl  -  partition timing view and LEF abstract
# ============================================================================

# One corner is loaded per session, because with several loaded every view
# gets the slow clock-to-output. The placed database is timed on placement
# estimates with an ideal clock; the routed one (SPEF given) on its extracted
# parasitics and its built tree, whose latency the view then carries as the
# clock-tree path of the clock pin.
source $::env(SCRIPTS_DIR)/load.tcl

set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir

if {![info exists ::env(SPEF)]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
