# the clock trees are evened out and setup and hold repaired on each corner's
# own extraction of the routed layout, before the fill; only the nets of
# changed cells are routed again
source $::env(FLOW_DIR)/extract_corners.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# the constraints are read between two readings of the parasitics, as sign-off does
proc read_routed_timing {name} {
  extract_corners $::env(RESULTS_DIR)/$name
  source $::env(DESIGN_SDC)
  set_propagated_clock [all_clocks]
  read_corner_spefs $::env(RESULTS_DIR)/$name
  set spreads [dict create]
  foreach clock [all_clocks] {
    dict set spreads [get_name $clock] [clock_spread $clock]
    puts [format "post-route: %s, %s register skew %.3f ns" $name [get_name $clock] [dict get $spreads [get_name $clock]]]
  }
  return $spreads
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# new and resized cells are legalized around the others, which stay put, and their nets are routed again
proc route_changed_cells {masters label {moved {}}} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] || $inst in $moved} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "post-route: $label, [llength $changed] cells changed, [dict size $touched] nets routed again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$label.rpt
  set drc_report $::env(REPORTS_DIR)/5_3_${label}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {[file exists $drc_report] && [file size $drc_report] > 0} {
    error "post-route: the router left violations, listed in $drc_report"
  }
}

# clock trees
# A round changes a few cells near the extremes and routes their nets again.
# The new wires can move what the round had balanced, so a round whose
# extraction reads a wider spread than before is undone, and the rounds end
# there, since the next would find the same changes.
set spreads [read_routed_timing 5_2_route]

# the chain at the axi_aclk port set to the routed wires, ahead of the balance.
# The trim foresees a change of the last buffer's size on the routed wires,
# but buffers taken off or added give the tree's root a new net, and a weak
# last buffer's slew then slows the root more at the slow corner than at the
# fast one than foreseen (by 0.06 ns on release 4.2's first trial). Each round
# therefore trims on the previous round's extraction, until the measured gap
# is within the tolerance or the trim changes nothing.
source $::env(FLOW_DIR)/clock_match.tcl
set match_from 5_2_route
for {set round 1} {$round <= $::env(CLOCK_MATCH_ROUNDS)} {incr round} {
  set masters [cell_masters]
  global_route -start_incremental
  set match_moved [clock_match_trim $match_from {*}$::env(CLOCK_MATCH) $::env(CORNERS)]
  route_changed_cells $masters clock_match_$round $match_moved
  if {[llength $match_moved] == 0} {
    break
  }
  set match_from 5_3_match_$round
  set spreads [read_routed_timing $match_from]
  if {[clock_match_report $match_from {*}[lrange $::env(CLOCK_MATCH) 1 2]] <= $::env(CLOCK_MATCH_TOLERANCE)} {
    break
  }
}

for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set masters [cell_masters]
  global_route -start_incremental
  set changes [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict lappend changes [get_name $clock] {*}[balance_clock_tree $clock [$block findNet [get_full_name $source]] \
        $::env(CLOCK_BALANCE_BAND) $::env(CLOCK_BALANCE_SLEW) $::env(CLOCK_BALANCE_CELLS) $::env(CLOCK_BALANCE_NET)]
    }
    puts "post-route: round $round, [get_name $clock] tree, [llength [dict_get_or $changes [get_name $clock] {}]] changes"
  }
  route_changed_cells $masters clock_balance_$round
  set balanced [read_routed_timing 5_3_balance_$round]
  foreach clock [all_clocks] {
    clock_expectation_report $clock
  }
  if {[llength [concat {*}[dict values $changes]]] == 0} {
    break
  }

  set undone {}
  dict for {clock list} $changes {
    if {[llength $list] > 0 && [dict get $balanced $clock] > [dict get $spreads $clock]} {
      lappend undone $clock
    }
  }
  if {[llength $undone] == 0} {
    set spreads $balanced
    continue
  }
  set masters [cell_masters]
  global_route -start_incremental
  set moved {}
  foreach clock $undone {
    puts "post-route: round $round, $clock tree changes undone"
    lappend moved {*}[clock_balance_undo [dict get $changes $clock]]
  }
  route_changed_cells $masters clock_undo_$round $moved
  read_routed_timing 5_3_undo_$round
  break
}

# setup and hold, by sizing and buffering alone; hold repair would
# otherwise resize clock buffers and undo the balance
set held {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach inst [clock_tree_cells [$block findNet [get_full_name $source]]] {
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
}
# The router times an output against a reference register of its own choice
# and credits less of the clock path that it shares with the launch, so the
# repair reads output ports tighter than sign-off does (up to 150 ps in
# slow-corner setup and 70 ps in fast-corner hold on release 2.0). Output
# ports are therefore left out of the hold repair, and their hold is judged by
# sign-off's timer: on release 3.0's first layout the repair had put 12 buffers
# at output ports where sign-off then read 0.18 to 0.20 ns of hold slack, and
# 0.17 ns at the worst port that had none.
report_worst_slack -max
report_worst_slack -min
report_tns -max
set masters [cell_masters]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_cell_moves -skip_last_gasp \
  -skip_gate_cloning -verbose
set setup_cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
set_false_path -hold -to [all_outputs]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_cell_moves -verbose
unset_path_exceptions -hold -to [all_outputs]
set hold_cells [expr {[llength [$block getInsts]] - [dict size $masters] - $setup_cells}]
puts "post-route: $setup_cells cells added for setup, $hold_cells for hold"
foreach inst $held {
  $inst setDoNotTouch 0
}
route_changed_cells $masters repair
read_routed_timing 5_3_repair
clock_match_report 5_3_repair {*}[lrange $::env(CLOCK_MATCH) 1 2]

# The open reader, which sign-off's extraction follows, reads a via that meets
# the joint of two segments of one straight run as open, where the router's own
# extraction joins it. Such nets are routed again around a small obstruction at
# each such joint.
proc mend_split_nets {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::env(SPLIT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  for {set round 1} {$round <= 3} {incr round} {
    set ::env(SPLIT_DEF) $::env(RESULTS_DIR)/5_3_split_$round.def
    set ::env(SPLIT_SPEF) $::env(RESULTS_DIR)/5_3_split_$round.spef
    write_def $::env(SPLIT_DEF)
    exec openroad -exit $::env(FLOW_DIR)/split_nets.tcl >& $::env(LOG_DIR)/5_3_split_$round.log
    set joints [exec -ignorestderr python3 $::env(FLOW_DIR)/split_nets.py $::env(SPLIT_SPEF) $::env(SPLIT_DEF)]
    set nets [lsort -unique [lmap line [split $joints "\n"] { lindex $line 0 }]]
    puts "post-route: split nets, round $round: [llength $nets] [join $nets { }]"
    if {[llength $nets] == 0} {
      return
    }
    global_route -start_incremental
    set obstructions {}
    foreach line [split $joints "\n"] {
      lassign $line name layer x y
      set half 240
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    foreach name $nets {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_split_$round.rpt
    set drc_report $::env(REPORTS_DIR)/5_3_split_${round}_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    if {[file exists $drc_report] && [file size $drc_report] > 0} {
      error "post-route: the router left violations, listed in $drc_report"
    }
  }
  error "post-route: nets still read in pieces after three rounds"
}
mend_split_nets

if {[check_antennas -report_file $::env(REPORTS_DIR)/5_3_repair_antennas.log] > 0} {
  error "post-route: antenna violations, listed in $::env(REPORTS_DIR)/5_3_repair_antennas.log"
}
write_db $::env(RESULTS_DIR)/5_3_repair.odb
