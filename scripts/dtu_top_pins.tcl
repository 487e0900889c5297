# ============================================================================
# dtu_top_pins.tcl  -  top pins by interface and edge
# ============================================================================

source $::env(SCRIPTS_DIR)/pins.tcl

set height [expr {[[$block getDieArea] dy] / 1000.0}]
set width  [expr {[[$block getDieArea] dx] / 1000.0}]
set middle [expr {$height / 2.0}]

proc lane_ports {lanes} {
  set names {}
  foreach lane $lanes {
    lappend names "rast_valid\[$lane\]" "rast_ready\[$lane\]"
    for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} {
      lappend names "rast_quad\[$bit\]"
    }
  }
  return $names
}

# ============================================================================
# West: rasterizer lanes, primitives, clk and rst_n
# ============================================================================
# Lanes 0 and 1 enter south of the setup and lanes 2 and 3 north of it, next
# to their ingress registers. Primitives enter at the setup, with clk and
# rst_n at mid-height.
place_edge_pins left M4 [lane_ports {0 1}] 8.0 [expr {$middle - 60.0}]
place_edge_pins left M4 [port_names any {prim_*}] [expr {$middle - 50.0}] [expr {$middle - 2.0}]
place_edge_pins left M4 {clk rst_n} [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins left M6 [lane_ports {2 3}] [expr {$middle + 60.0}] [expr {$height - 8.0}]

# ============================================================================
# East: coverage and resolve
# ============================================================================
place_edge_pins right M4 [port_names any {cov_*}] [expr {$middle - 60.0}] [expr {$middle - 2.0}]
# The resolve handshake comes first, at the sensor channel, beside the egress
# registers: rsv_ready placed at the far end of the bus missed setup by 5.7 ps
# at SS at the egress read pointer, 50 um away (fourth pass).
set resolve_handshake {rsv_ready rsv_valid rsv_last}
place_edge_pins right M4 [concat $resolve_handshake \
  [lmap name [port_names any {rsv_*}] {expr {$name in $resolve_handshake ? [continue] : $name}}]] \
  [expr {$middle + 2.0}] [expr {$middle + 60.0}]

# ============================================================================
# North: bus, power manager flag, hclk and hresetn
# ============================================================================
place_edge_pins top M5 [concat hclk hresetn [port_names any {ahb_*}] pm_flag] 8.0 [expr {$width - 8.0}]

# ============================================================================
# South: scan and test
# ============================================================================
# A slice takes its chains' inputs on its west edge and drives their outputs
# from its east edge. The slices' scan outputs (scan_out[19:4]) therefore
# come out under the east strip, which holds no partition and has room for
# buffers all the way down; the inputs, scan_en, test_mode and the setup
# partition's and the spare chains' outputs come out under the west column.
# On the eighth pass the outputs were spread under slice 0: slice 2's chains
# then crossed slice 0 on M7, where no buffer can stand, and scan_out[13] and
# scan_out[14] missed setup by 35.1 ps at SS, with three pins over the slew
# limit.
set slice_scan_outs {}
for {set bit 4} {$bit < 20} {incr bit} {
  lappend slice_scan_outs "scan_out\[$bit\]"
}
set west_scan [lmap name [port_names any {scan_* test_mode}] \
  {expr {$name in $slice_scan_outs ? [continue] : $name}}]
set slice_west $width
set slice_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dtu_slice"} {
    set slice_west [expr {min($slice_west, [[$inst getBBox] xMin] / 1000.0)}]
    set slice_east [expr {max($slice_east, [[$inst getBBox] xMax] / 1000.0)}]
  }
}
place_edge_pins bottom M5 $west_scan 8.0 [expr {$slice_west - 2.0}]
place_edge_pins bottom M5 $slice_scan_outs [expr {$slice_east + 1.0}] [expr {$width - 1.5}]
