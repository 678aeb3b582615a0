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

source $::env(FLOW_DIR)/free_sites.tcl
set rows [free_row_table $block]

# nearest rows first, buffers in the order of their pins
set row_window [expr {100 * $dbu}]
set placed 0
set total 0
foreach entry [lsort -integer -index 2 [lsort -integer -index 3 $port_buffers]] {
  lassign $entry inst name pin_x pin_y
  set cost [place_near rows $inst $pin_x $pin_y $row_window]
  if {$cost eq ""} {
    error "port buffer [$inst getName] of $name: no free site within [expr {$row_window / $dbu}] um of the pin"
  }
  incr placed
  set total [expr {$total + $cost}]
}
puts "port buffers: $placed placed by their pins, mean distance [format %.1f [expr {$placed ? double($total) / $placed / $dbu : 0}]] um"
