# ============================================================================
# dtu_top_keepouts.tcl  -  routing keep-outs and row-end blockages of the top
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

# ============================================================================
# Row ends beside the partitions and the sensor
# ============================================================================
# A row that ends at a macro is fed from the last M5 strap pair before its
# end. On the fourth pass the rows west of the setup partition ended 5.1 um
# past their last pair, and two tree buffers at those ends gave the top's
# worst static drop, 2.20% on VSS against the 1.5% of the specification.
# Where a row end lies more than row_stub_limit past its last pair, the end
# takes a placement blockage up to half a micron from the pair. The end cap
# stays outside it, or it would not count as placed in its row.
set row_stub_limit 1.5
set end_cap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set m5 [[ord::get_db_tech] findLayer M5]
set core [$block getCoreArea]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDY] < [$box getDX]} {
        continue
      }
      dict lappend straps $net_name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}

# The x of the pair nearest to a row end, looking into the row: both nets'
# straps must cross the row.
proc row_feed {straps y_low y_high x_end inward} {
  set feed {}
  foreach net_name {VDD VSS} {
    set nearest {}
    foreach strap [dict get $straps $net_name] {
      lassign $strap x y_min y_max
      if {$y_min > $y_low || $y_max < $y_high} {
        continue
      }
      if {($inward > 0 && $x >= $x_end) || ($inward < 0 && $x <= $x_end)} {
        if {$nearest eq "" || abs($x - $x_end) < abs($nearest - $x_end)} {
          set nearest $x
        }
      }
    }
    if {$nearest eq ""} {
      return {}
    }
    lappend feed $nearest
  }
  return [expr {$inward > 0 ? max([lindex $feed 0], [lindex $feed 1]) : min([lindex $feed 0], [lindex $feed 1])}]
}

set stub_limit [expr {round($row_stub_limit * 1000)}]
set stub_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {x_end inward} [list [$box xMin] 1 [$box xMax] -1] {
    # Row ends at the core's edge are fed from the edge straps' side too.
    if {abs($x_end - [$core xMin]) < 1000 || abs($x_end - [$core xMax]) < 1000} {
      continue
    }
    set feed [row_feed $straps [$box yMin] [$box yMax] $x_end $inward]
    if {$feed eq "" || abs($feed - $x_end) <= $stub_limit} {
      continue
    }
    set x_inner [expr {$feed - $inward * 500}]
    set x_cap [expr {$x_end + $inward * [$end_cap getWidth]}]
    set span [lsort -integer [list $x_cap $x_inner]]
    dict lappend stub_spans $span [list [$box yMin] [$box yMax]]
  }
}
set stub_count 0
dict for {span rows} $stub_spans {
  lassign $span x_low x_high
  set y_low ""
  foreach row_span [lsort -integer -index 0 $rows] {
    lassign $row_span row_low row_high
    if {$y_low ne "" && $row_low <= $y_high} {
      set y_high [expr {max($y_high, $row_high)}]
      continue
    }
    if {$y_low ne ""} {
      odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
      incr stub_count
    }
    set y_low $row_low
    set y_high $row_high
  }
  odb::dbBlockage_create $block $x_low $y_low $x_high $y_high
  incr stub_count
}
puts "keep-outs: $stub_count placement blockages at row ends over $row_stub_limit um past their last M5 pair"
