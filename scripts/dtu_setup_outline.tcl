# ============================================================================
# dtu_setup_outline.tcl  -  setup outline and plane queue memories
# ============================================================================

set utilization  0.54
set queue_halo   2.0
set aspect_ratio [expr {100.0 / 60.0}]

set queues [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram7_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $queues] != 2} {
  error "setup outline: expected two fakeram7_128x64 memories, found [llength $queues]"
}
set queue_master [[$block findInst [lindex $queues 0]] getMaster]
set queue_width  [expr {[$queue_master getWidth] / 1000.0}]
set queue_height [expr {[$queue_master getHeight] / 1000.0}]

# Both memories are stacked flush with the east edge, with the halo on their
# west side, between them and above and below the pair.
set blocked [expr {($queue_width + $queue_halo) * (2 * $queue_height + 3 * $queue_halo)}]
set core_area [expr {$blocked + $cell_area / $utilization}]

set core_height [snap [expr {sqrt($core_area * $aspect_ratio)}] $row_step]
set core_width  [snap [expr {$core_area / $core_height}] $site_step]
puts [format "setup outline: %.3f x %.3f um, %.0f um2 blocked by memories" $core_width $core_height $blocked]

# The rows stop short of the north and south edges, so the outer rails lie
# inside the die and get their vias. West and east stay flush for the memories.
set die_height [expr {$core_height + 2 * $row_margin}]
initialize_floorplan -site $site -die_area "0 0 $core_width $die_height" \
  -core_area "0 $row_margin $core_width [expr {$core_height + $row_margin}]"
source $platform/openRoad/make_tracks.tcl

# Pins face west, toward the converter.
set queue_x [expr {$core_width - $queue_width}]
set lower_y [snap [expr {$die_height / 2.0 - $queue_height - $queue_halo / 2.0}] $row_step]
set upper_y [snap [expr {$die_height / 2.0 + $queue_halo / 2.0}] $row_step]
place_macro -macro_name [lindex $queues 0] -location "$queue_x $lower_y" -orientation R0
place_macro -macro_name [lindex $queues 1] -location "$queue_x $upper_y" -orientation R0
