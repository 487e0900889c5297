# ============================================================================
# sensor_skew.tcl  -  sensor handshake arrivals in a session of its own
# ============================================================================

source $::env(CHECK_SCRIPTS)/flat_load.tcl
source $::env(CHECK_SCRIPTS)/sensor_arrivals.tcl
puts "FLAT done"
