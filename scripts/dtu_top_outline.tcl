# ============================================================================
# dtu_top_outline.tcl  -  top outline, partitions and sensor
# ============================================================================

set setup_inset    10.0
set column_channel 10.0
set slice_channel  10.0
set east_strip     18.0
set edge_band       6.0
set sensor_halo     4.0
set sensor_band     6.0
set aspect_low      2.0
set aspect_high     2.3

proc find_instance {pattern} {
  set found [lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
  }]]
  if {[llength $found] != 1} {
    error "top outline: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

set setup  [find_instance u_setup]
set sensor [find_instance u_sensor]
set slices [lmap index {0 1 2 3} {find_instance u_slice$index}]
lassign [size_of $setup]  setup_width  setup_height
lassign [size_of $sensor] sensor_width sensor_height
lassign [size_of [lindex $slices 0]] slice_width slice_height

# ============================================================================
# Outline
# ============================================================================
# The sensor channel holds the sensor, its halo and a band of interface
# flops on each side.
set sensor_channel [expr {$sensor_height + 2 * $sensor_halo + 2 * $sensor_band}]
set stack_height   [expr {4 * $slice_height + 2 * $slice_channel + $sensor_channel}]

set die_width  [snap [expr {$setup_inset + $setup_width + $column_channel + $slice_width + $east_strip}] $site_step]
set die_height [snap [expr {max($stack_height + 2 * $edge_band, $aspect_low * $die_width)}] $row_step]
if {$die_height / $die_width > $aspect_high} {
  set die_width [snap [expr {$die_height / $aspect_high}] $site_step]
}
puts [format "top outline: %.3f x %.3f um, aspect %.2f" $die_width $die_height \
  [expr {$die_height / $die_width}]]

initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]"
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Partitions
# ============================================================================
# Slices stack south to north in the east column, with the sensor channel
# between u_slice1 and u_slice2.
set slice_x [snap [expr {$die_width - $east_strip - $slice_width}] $site_step]
set slice_y [snap [expr {($die_height - $stack_height) / 2.0}] $row_step]
foreach slice $slices index {0 1 2 3} {
  place_macro -macro_name [$slice getName] -location "$slice_x $slice_y" -orientation R0
  set gap [expr {$index == 1 ? $sensor_channel : $slice_channel}]
  set slice_y [snap [expr {$slice_y + $slice_height + $gap}] $row_step]
}

# The setup is at mid-height of the west column, inset so that the
# primitive registers and the clock entry fit west of it.
set setup_x [snap [expr {$slice_x - $column_channel - $setup_width}] $site_step]
set setup_y [snap [expr {($die_height - $setup_height) / 2.0}] $row_step]
place_macro -macro_name [$setup getName] -location "$setup_x $setup_y" -orientation R0

# ============================================================================
# Sensor
# ============================================================================
set lower_top    [expr {[[[lindex $slices 1] getBBox] yMax] / 1000.0}]
set upper_bottom [expr {[[[lindex $slices 2] getBBox] yMin] / 1000.0}]
set sensor_x [snap [expr {$slice_x + ($slice_width - $sensor_width) / 2.0}] $site_step]
set sensor_y [snap [expr {($lower_top + $upper_bottom - $sensor_height) / 2.0}] $row_step]
place_macro -macro_name [$sensor getName] -location "$sensor_x $sensor_y" -orientation R0

# The sensor keeps 4 um free of cells on every side: a halo cuts the rows
# there, and a hard blockage keeps the placers out.
set halo [expr {round($sensor_halo * 1000)}]
odb::dbBox_create $sensor $halo $halo $halo $halo
set box [$sensor getBBox]
odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
  [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
