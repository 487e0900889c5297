# ============================================================================
# eco3.tcl  -  the top's third ECO round
# ============================================================================
# The round of eco.tcl with its own log (logs/eco3.log), on the second
# round's database and extraction. Its one edit of its own,
# dtu_top_eco3.tcl, goes in where eco.tcl opens its incremental global
# route, so that the buffers it adds are legalised and routed with the
# repair's cells.
if {[info commands dtu_stock_global_route] eq ""} {
  rename global_route dtu_stock_global_route
}
proc global_route {args} {
  dtu_stock_global_route {*}$args
  if {"-start_incremental" in $args} {
    uplevel #0 [list source $::env(SCRIPTS_DIR)/dtu_top_eco3.tcl]
  }
}
source $::env(SCRIPTS_DIR)/eco.tcl
