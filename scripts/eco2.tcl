# ============================================================================
# eco2.tcl  -  the top's last ECO round
# ============================================================================
# The round of eco.tcl with its own log (logs/eco2.log), on the first
# round's database and extraction.
source $::env(SCRIPTS_DIR)/eco.tcl
