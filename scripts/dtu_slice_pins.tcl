# ============================================================================
# dtu_slice_pins.tcl  -  slice inputs west, outputs east, on M6
# ============================================================================

source $::env(SCRIPTS_DIR)/pins.tcl

# Both edges are covered by a bank that obstructs M1 to M4, so every pin is
# on M6 above it.
set height [expr {[[$block getDieArea] dy] / 1000.0}]
place_edge_pins left  M6 [port_names INPUT  *] 1.0 [expr {$height - 1.0}]
place_edge_pins right M6 [port_names OUTPUT *] 1.0 [expr {$height - 1.0}]
