# ============================================================================
# eco4.tcl  -  the top's fourth ECO round
# ============================================================================
# The round of eco.tcl with its own log (logs/eco4.log), on the third
# round's database and extraction. Its one edit of its own,
# dtu_top_eco4.tcl, goes in where eco.tcl opens its incremental global
# route, so that the cells that it sizes are legalised and routed with the
# repair's cells.
if {[info commands dtu_stock_global_route] eq ""} {
  rename global_route dtu_stock_global_route
}
proc global_route {args} {
  dtu_stock_global_route {*}$args
  if {"-start_incremental" in $args} {
    uplevel #0 [list source $::env(SCRIPTS_DIR)/dtu_top_eco4.tcl]
  }
}
source $::env(SCRIPTS_DIR)/eco.tcl
