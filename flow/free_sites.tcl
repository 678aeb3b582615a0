# rows with the spans that keep-outs and fixed cells take from them
proc free_row_table {block} {
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$box yMax] && [$box yMin] < $y2} {
        lappend taken [list $x1 $x2]
      }
    }
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
  }
  return $rows
}

# nearest free sites to a point in one row, or an empty list
proc nearest_in_row {row_entry width x} {
  lassign $row_entry row row_x1 row_y1 row_x2 row_y2 taken
  set site [[$row getSite] getWidth]
  set free [list [list $row_x1 $row_x2]]
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span t1 t2
    set next {}
    foreach interval $free {
      lassign $interval f1 f2
      if {$t2 <= $f1 || $t1 >= $f2} {
        lappend next $interval
        continue
      }
      if {$f1 < $t1} {
        lappend next [list $f1 $t1]
      }
      if {$t2 < $f2} {
        lappend next [list $t2 $f2]
      }
    }
    set free $next
  }
  set best {}
  foreach interval $free {
    lassign $interval f1 f2
    # site-aligned span inside the interval
    set low [expr {$row_x1 + (($f1 - $row_x1 + $site - 1) / $site) * $site}]
    set high [expr {$row_x1 + (($f2 - $row_x1 - $width) / $site) * $site}]
    if {$high < $low} {
      continue
    }
    set want [expr {$row_x1 + round(double($x - $width / 2 - $row_x1) / $site) * $site}]
    set place [expr {min(max($want, $low), $high)}]
    set cost [expr {abs($place + $width / 2 - $x)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $place $cost]
    }
  }
  return $best
}

# the free site nearest to a point within a window of rows, taken and fixed
# for global placement; returns the distance, or an empty list if none is free
proc place_near {rows_name inst x y window} {
  upvar 1 $rows_name rows
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_entry [lindex $rows $index]
    lassign $row_entry row row_x1 row_y1 row_x2 row_y2
    set dy [expr {max($row_y1 - $y, $y - $row_y2, 0)}]
    if {$dy > $window} {
      continue
    }
    set found [nearest_in_row $row_entry $width $x]
    if {$found eq ""} {
      continue
    }
    set cost [expr {[lindex $found 1] + abs(($row_y1 + $row_y2) / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $index [lindex $found 0] $cost]
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best index place cost
  set row_entry [lindex $rows $index]
  $inst setOrient [[lindex $row_entry 0] getOrient]
  $inst setLocation $place [lindex $row_entry 2]
  $inst setPlacementStatus FIRM
  lset rows $index 5 [concat [lindex $row_entry 5] [list [list $place [expr {$place + $width}]]]]
  return $cost
}
