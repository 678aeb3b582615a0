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
