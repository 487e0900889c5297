# ============================================================================
# bad_floorplan.tcl  -  slice floorplan with deliberate faults
# ============================================================================

# Deliberate faults for the floorplan check: the west bank is turned to R0
# and moved off its edge, so its pins face the die edge, and one input pin
# is moved to the east edge.
read_db $::env(DESIGN_IN)
set block [ord::get_db_block]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}
}]]
set west [lindex [lsort -command {apply {{a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} $banks] 0]
$west setPlacementStatus PLACED
$west setOrient R0
lassign [$west getLocation] x y
$west setLocation [expr {$x + 3000}] $y
$west setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm quad_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 400}] [expr {[$die dy] / 2}] \
  [$die xMax] [expr {[$die dy] / 2 + $height}]

write_db $::env(BAD_ODB)
