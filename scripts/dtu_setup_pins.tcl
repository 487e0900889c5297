# ============================================================================
# dtu_setup_pins.tcl  -  setup pins by interface and edge
# ============================================================================

source $::env(SCRIPTS_DIR)/pins.tcl

# Primitives, configuration and control enter from the west. Planes leave
# east toward the slices, whose retired tags come back on the same edge over
# the memories, so that side is on M6.
set height [expr {[[$block getDieArea] dy] / 1000.0}]
set middle [expr {$height / 2.0}]

set west_low  [port_names INPUT {clk rst_n prim_* scan_* test_mode}]
set west_high [port_names INPUT {cfg_*}]
set east_in   [port_names INPUT {plane_retired*}]
set east_out  [port_names OUTPUT *]

place_edge_pins left  M4 $west_low  1.0 [expr {$middle - 0.5}]
place_edge_pins left  M6 $west_high 1.0 [expr {$height - 1.0}]
place_edge_pins right M6 [concat $east_out $east_in] 1.0 [expr {$height - 1.0}]
