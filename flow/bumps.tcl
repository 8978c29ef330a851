# Supply bumps over the top
# VDD and VSS bumps each stand on a 50 um grid, and the VSS grid is offset by half a pitch in x
# and in y. The first VDD bump is 25 um in from the die's lower-left corner. The grid is the
# chip's, so every bump whose centre lies on the die feeds the block, even where its 16 um pad
# reaches past the edge.
set bump_pitch 50.0
set bump_origin 25.0
set bump_pad 16.0

# Bump centres of one net, in um
proc bump_centres {net} {
  global bump_pitch bump_origin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set start [expr {$bump_origin + ($net eq "VSS" ? $bump_pitch / 2 : 0.0)}]
  set centres {}
  for {set x $start} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $start} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      lappend centres $x $y
    }
  }
  return $centres
}

# Wire boxes of one net on one layer, in database units
proc supply_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Feed points of one net, in um: the centre of every crossing of the net's M8 and M9 straps
# under one of its pads
# The pad is one piece of metal over all those crossings, so a single point at the bump centre
# would send its whole current through one crossing.
proc bump_points {net} {
  global bump_pad
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set half [expr {round($bump_pad / 2 * $dbu)}]
  set rows [supply_boxes $net M8]
  set columns [supply_boxes $net M9]
  set points [dict create]
  foreach {x y} [bump_centres $net] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    foreach row $rows {
      lassign $row row_x0 row_y0 row_x1 row_y1
      if {$row_y0 < $y - $half || $row_y1 > $y + $half || $row_x0 > $x || $row_x1 < $x} {
        continue
      }
      foreach column $columns {
        lassign $column column_x0 column_y0 column_x1 column_y1
        if {$column_x0 < $x - $half || $column_x1 > $x + $half || $column_y0 > $y || $column_y1 < $y} {
          continue
        }
        dict set points [list [expr {($column_x0 + $column_x1) / 2.0 / $dbu}] [expr {($row_y0 + $row_y1) / 2.0 / $dbu}]] 1
      }
    }
  }
  if {[dict size $points] == 0} {
    error "no $net strap crossing lies under a $net bump"
  }
  return [concat {*}[dict keys $points]]
}
