# scan_mode is held by case analysis, so the repair leaves its port net with
# every load; split the loads by place into groups of eight, one buffer each,
# and the group buffers again until the port drives at most eight
set block [ord::get_db_block]
set group_size 8

proc port_loads {block} {
  set loads {}
  foreach iterm [[[$block findBTerm scan_mode] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return [lsort -real -index 0 [lsort -real -index 1 $loads]]
}

proc load_pins {loads} {
  set pins {}
  foreach load $loads {
    lassign $load x y inst pin
    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
  return $pins
}

set level 0
set loads [port_loads $block]
while {[llength $loads] > $group_size} {
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [load_pins $group] \
      -buffer_name scan_mode_buffer$level -net_name scan_mode_leaf$level
  }
  incr level
  set loads [port_loads $block]
}

# one more buffer beside the pin drives the rest, so that the port wire stays
# short and needs no antenna diode
set port [$block findBTerm scan_mode]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [load_pins $loads] -location [list $x $y] \
  -buffer_name scan_mode_root -net_name scan_mode_trunk
