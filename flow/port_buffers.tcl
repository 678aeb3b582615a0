# the port buffers go onto their pins ahead of global placement, so that the
# port wires stay short and need no antenna diodes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports

# each new buffer and the pin of its port
set port_buffers {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set pin ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set pin $bterm
    }
  }
  if {$pin eq ""} {
    error "port buffer [$inst getName] is on no port net"
  }
  set box [lindex [[lindex [$pin getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend port_buffers [list $inst [$pin getName] $pin_x $pin_y]
}

# fixed cells and keep-outs, by row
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

# nearest rows first, buffers in the order of their pins
set row_window [expr {100 * $dbu}]
set placed 0
set total 0
foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $port_buffers]] {
  lassign $entry inst name pin_x pin_y
  set width [[$inst getMaster] getWidth]
  set best {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set row_entry [lindex $rows $index]
    lassign $row_entry row row_x1 row_y1 row_x2 row_y2
    set dy [expr {max($row_y1 - $pin_y, $pin_y - $row_y2, 0)}]
    if {$dy > $row_window} {
      continue
    }
    set found [nearest_in_row $row_entry $width $pin_x]
    if {$found eq ""} {
      continue
    }
    set cost [expr {[lindex $found 1] + abs(($row_y1 + $row_y2) / 2 - $pin_y)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $index [lindex $found 0] $cost]
    }
  }
  if {$best eq ""} {
    error "port buffer [$inst getName] of $name: no free site within [expr {$row_window / $dbu}] um of the pin"
  }
  lassign $best index x cost
  set row_entry [lindex $rows $index]
  set row [lindex $row_entry 0]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [lindex $row_entry 2]
  $inst setPlacementStatus FIRM
  lset rows $index 5 [concat [lindex $row_entry 5] [list [list $x [expr {$x + $width}]]]]
  incr placed
  set total [expr {$total + $cost}]
}
puts "port buffers: $placed placed by their pins, mean distance [format %.1f [expr {$placed ? double($total) / $placed / $dbu : 0}]] um"
