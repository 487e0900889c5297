# ============================================================================
# dtu_top_keepouts.tcl  -  M7 signal routing only over partitions
# ============================================================================

# The die is cut into a grid at every partition edge, and each grid cell
# outside the partitions gets an M7 obstruction. The grid was built before
# these, so the M7 straps stay.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in {dtu_slice dtu_setup} ? [$inst getBBox] : [continue]}
}]

set xs [list [$die xMin] [$die xMax]]
set ys [list [$die yMin] [$die yMax]]
foreach box $partitions {
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]

set count 0
foreach x_low [lrange $xs 0 end-1] x_high [lrange $xs 1 end] {
  foreach y_low [lrange $ys 0 end-1] y_high [lrange $ys 1 end] {
    set x_mid [expr {($x_low + $x_high) / 2}]
    set y_mid [expr {($y_low + $y_high) / 2}]
    set covered 0
    foreach box $partitions {
      if {$x_mid > [$box xMin] && $x_mid < [$box xMax] && $y_mid > [$box yMin] && $y_mid < [$box yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      odb::dbObstruction_create $block $m7 $x_low $y_low $x_high $y_high
      incr count
    }
  }
}
puts "keep-outs: $count M7 obstructions outside the partitions"

# ============================================================================
# Partition edges
# ============================================================================
# A top M2 wire ending at a partition's edge broke the spacing to the
# partition's own M2 in the merged layout, which its abstract does not show.
# Top M2 and M3 keep one pitch off every partition edge.
set ring_count 0
foreach layer_name {M2 M3} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  foreach box $partitions {
    set x_low  [expr {[$box xMin] - $pitch}]
    set y_low  [expr {[$box yMin] - $pitch}]
    set x_high [expr {[$box xMax] + $pitch}]
    set y_high [expr {[$box yMax] + $pitch}]
    odb::dbObstruction_create $block $layer $x_low $y_low [$box xMin] $y_high
    odb::dbObstruction_create $block $layer [$box xMax] $y_low $x_high $y_high
    odb::dbObstruction_create $block $layer $x_low $y_low $x_high [$box yMin]
    odb::dbObstruction_create $block $layer $x_low [$box yMax] $x_high $y_high
    incr ring_count 4
  }
}
puts "keep-outs: $ring_count M2 and M3 obstructions along the partition edges"
