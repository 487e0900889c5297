# ============================================================================
# dtu_slice_outline.tcl  -  slice outline and depth bank sandwich
# ============================================================================

set utilization 0.52
set bank_halo   2.0

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 2} {
  error "slice outline: expected two fakeram_256x128 banks, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [expr {[$bank_master getWidth] / 1000.0}]
set bank_height [expr {[$bank_master getHeight] / 1000.0}]

# Each bank is flush with its own edge, so its halo lies on the inner side
# and above and below it.
set blocked [expr {2 * ($bank_width + $bank_halo) * ($bank_height + 2 * $bank_halo)}]
set core_area [expr {$blocked + $cell_area / $utilization}]

set core_height [snap [expr {max(sqrt($core_area), $bank_height + 4 * $bank_halo)}] $row_step]
set core_width  [snap [expr {$core_area / $core_height}] $site_step]
puts [format "slice outline: %.3f x %.3f um, %.0f um2 blocked by banks" $core_width $core_height $blocked]

# The rows stop short of the north and south edges, so the outer rails lie
# inside the die and get their vias. West and east stay flush for the memories.
set die_height [expr {$core_height + 2 * $row_margin}]
initialize_floorplan -site $site -die_area "0 0 $core_width $die_height" \
  -core_area "0 $row_margin $core_width [expr {$core_height + $row_margin}]"
source $platform/openRoad/make_tracks.tcl

# West bank mirrored so that its pins face east, east bank in R0 facing west.
set bank_y [snap [expr {$row_margin + ($core_height - $bank_height) / 2.0}] $row_step]
place_macro -macro_name [lindex $banks 0] -location "0 $bank_y" -orientation MY
place_macro -macro_name [lindex $banks 1] \
  -location "[expr {$core_width - $bank_width}] $bank_y" -orientation R0
