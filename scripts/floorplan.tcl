# ============================================================================
# floorplan.tcl  -  outline, macros, taps, grid, pins and scan flops
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set db         [ord::get_db]
set site       asap7sc7p5t
set row_step   0.270
set site_step  0.054
set row_margin 0.540

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# ============================================================================
# Cell area with scan flops
# ============================================================================
# Each DFFHQN becomes the SDFH of the same drive, so the outline is sized for
# the scan netlist rather than the synthesized one.
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "floorplan: %d cells, %d scan flops, %.1f um2 with scan" \
  [llength [$block getInsts]] $flop_count $cell_area]

# ============================================================================
# Outline and macros
# ============================================================================
source $::env(SCRIPTS_DIR)/${level}_outline.tcl

# ============================================================================
# Taps
# ============================================================================
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# ============================================================================
# Power grid
# ============================================================================
source $::env(SCRIPTS_DIR)/[expr {$level eq "dtu_top" ? "top" : "partition"}]_pdn.tcl

# ============================================================================
# Pins
# ============================================================================
source $::env(SCRIPTS_DIR)/${level}_pins.tcl

# ============================================================================
# Routing layers
# ============================================================================
set top_layer [expr {$level eq "dtu_top" ? "M7" : "M6"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

if {[file exists $::env(SCRIPTS_DIR)/${level}_keepouts.tcl]} {
  source $::env(SCRIPTS_DIR)/${level}_keepouts.tcl
}

# ============================================================================
# Scan flops
# ============================================================================
source $::env(SCRIPTS_DIR)/scan_swap.tcl

# ============================================================================
# Port registers placed at their pins, where a level lists them
# ============================================================================
if {[file exists $::env(SCRIPTS_DIR)/${level}_anchors.tcl]} {
  source $::env(SCRIPTS_DIR)/${level}_anchors.tcl
}

global_connect
report_design_area
write_db $stage_dir/floorplan.odb
