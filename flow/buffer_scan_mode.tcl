# scan_mode is held by case analysis, so the repair leaves its port net with
# every load; split the loads by place into groups of eight, one buffer each
set block [ord::get_db_block]
set loads {}
foreach iterm [[$block findNet scan_mode] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}

set loads [lsort -real -index 0 [lsort -real -index 1 $loads]]
set group_size 8
for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
  set pins {}
  foreach load [lrange $loads $first [expr {$first + $group_size - 1}]] {
    lassign $load x y inst pin
    lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
    -buffer_name scan_mode_buffer -net_name scan_mode_leaf
}

# one more buffer beside the pin drives the group buffers, so that the port
# wire stays short and needs no antenna diode
set port [$block findBTerm scan_mode]
set group_inputs {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set cell [get_cells [[$iterm getInst] getName]]
    lappend group_inputs [get_pins -of_objects $cell -filter "name == [[$iterm getMTerm] getName]"]
  }
}
if {[llength $group_inputs] <= $group_size} {
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $group_inputs -location [list $x $y] \
    -buffer_name scan_mode_root -net_name scan_mode_trunk
} else {
  puts "scan_mode: [llength $group_inputs] group buffers are more than one buffer may drive, so the port drives them"
}
