source $::env(FLOW_DIR)/eco/procs.tcl

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
source $::env(FLOW_DIR)/fastroute.tcl

# the router follows every edit of this session, so the edits stay in it
global_route -start_incremental

source $::env(ECO_EDITS)

# removed registers leave their chain, which closes over them
set sweep {}
foreach name $eco_removed {
  set flop [eco_find_inst $name]
  set previous [[$flop findITerm SCD] getNet]
  set q [[$flop findITerm Q] getNet]
  foreach iterm [eco_scan_successors $q] {
    eco_connect $iterm $previous
  }
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend sweep [[$iterm getNet] getName]
      eco_touch [$iterm getNet]
      $iterm disconnect
    }
  }
  lappend ::eco_removed_cells [$flop getName]
  odb::dbInst_destroy $flop
}

# new clock gates, each with a gated clock net of its own
set new_gates {}
foreach {name master clock enable} $eco_gates {
  set gate [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_new_cells [$gate getName]
  lappend new_gates $gate
  set gated [odb::dbNet_create $block "eco_gclk_[string map {. _ [ _ ] _} $name]"]
  $gated setSigType CLOCK
  eco_connect [$gate findITerm GCLK] $gated
  eco_connect [$gate findITerm CLK] [eco_reference_net $clock $name]
  eco_connect [$gate findITerm SCE] [eco_reference_net $enable $name]
}

# new registers, as scan flops on the enable's root
set scan_enable [eco_port_net scan_en]
set new_registers {}
foreach {name master clock} $eco_registers {
  if {![dict exists $::eco_scan_twins $master]} {
    error "eco: register $name of $master has no scan twin"
  }
  # brackets are escaped as in the names read from the netlist, or a DEF
  # reader takes them for bus bits
  set flop [odb::dbInst_create $block [$db findMaster [dict get $::eco_scan_twins $master]] [string map {[ \\[ ] \\]} $name]]
  lappend ::eco_new_cells [$flop getName]
  lappend new_registers $flop
  lassign $clock kind source
  if {$kind eq "gate"} {
    set clock_net [[[eco_find_inst $source] findITerm GCLK] getNet]
  } else {
    set clock_net [[$block findBTerm $source] getNet]
  }
  eco_connect [$flop findITerm CLK] $clock_net
  eco_connect [$flop findITerm SCE] $scan_enable
}

# cells of the new cones
foreach {name master connections} $eco_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  lappend ::eco_new_cells $name
  foreach {pin reference} $connections {
    eco_connect [$inst findITerm $pin] [eco_reference_net $reference $name]
  }
}

# endpoints take the new cones
foreach {endpoint reference} $eco_endpoints {
  lassign $endpoint kind first second
  if {$kind eq "port"} {
    set buffer_input [eco_output_port_input $first]
    lappend sweep [[eco_connect $buffer_input [eco_reference_net $reference $first]] getName]
  } else {
    set iterm [[eco_find_inst $first] findITerm $second]
    set old [eco_connect $iterm [eco_reference_net $reference $first]]
    if {$old ne "NULL"} {
      lappend sweep [$old getName]
    }
  }
}

# old logic that lost every load
set swept 0
while {[llength $sweep] > 0} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL" || [llength [eco_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver eq ""} {
    dict unset ::eco_touched [$net getName]
    dict unset ::eco_touched_now [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![eco_sweepable $inst]} {
    continue
  }
  set dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ([llength [eco_loads [$iterm getNet]]] > 0 || [llength [[$iterm getNet] getBTerms]] > 0)} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    eco_touch $pin_net
    $iterm disconnect
    lappend sweep [$pin_net getName]
  }
  lappend ::eco_removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  incr swept
}
puts "eco: $swept cells swept"

# nothing may still read a removed register
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[eco_driver $net] eq "" && [llength [$net getBTerms]] == 0 && [llength [eco_loads $net]] > 0} {
    error "eco: net [$net getName] has loads and no driver: [lmap iterm [eco_loads $net] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]"
  }
}
set ::eco_movable [lsort $::eco_new_cells]
eco_save 1_netlist

# places at the centre of each cell's pins, new neighbours included
set positions [dict create]
foreach name $::eco_new_cells {
  dict set positions $name {}
}
# a unit that is wholly new reaches placed cells only over many levels, or
# only over wide nets, which the last rounds take too
set wide_limit 24
set known 0
for {set round 0} {$round < 200} {incr round} {
  set count_before $known
  foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      # the roots of reset and enable trees pull towards nothing useful
      if {[llength [$net getITerms]] > $wide_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set place ""
        if {[dict exists $positions [$neighbour getName]]} {
          set place [dict get $positions [$neighbour getName]]
        } elseif {[eco_placed $neighbour]} {
          set place [eco_center $neighbour]
        }
        if {$place ne ""} {
          set sum_x [expr {$sum_x + [lindex $place 0]}]
          set sum_y [expr {$sum_y + [lindex $place 1]}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set positions $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
  set known [llength [lsearch -all -not -exact [dict values $positions] {}]]
  if {$round >= 7 && $known == $count_before} {
    if {$known == [dict size $positions] || $wide_limit > 24} {
      break
    }
    set wide_limit 1000000
  }
}
set core [$block getCoreArea]
foreach name $::eco_new_cells {
  set inst [$block findInst $name]
  set place [dict get $positions $name]
  if {$place eq ""} {
    error "eco: $name connects to nothing placed"
  }
  lassign $place x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x - [[$inst getMaster] getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y - [[$inst getMaster] getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a large cone piles up at its centre, so the new cells are spread by the
# global placer among the locked old ones first
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $::eco_movable [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
eco_legalize

# each new gate sits at its registers' centre and drives a leaf buffer for
# every group of at most 8 of them, as the tree builder's leaves do. The
# groups span more than the tree's own clusters, so they get its strongest
# common leaf, or their clock pins break the slew limit.
set leaf_master [$db findMaster $::env(ECO_CLOCK_LEAF)]
set clock_buffers 0
set gated_flops [dict create]
foreach gate $new_gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [eco_loads $gated]
  eco_place_at $gate [eco_centroid [lmap iterm $sinks {$iterm getInst}]]
  foreach group [eco_clusters $sinks $::eco_fanout_limit] {
    set name "eco_clkbuf_[incr ::eco_buffer_count]"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    eco_connect [$buffer findITerm A] $gated
    eco_connect [$buffer findITerm X] $net
    foreach iterm $group {
      eco_connect $iterm $net
      dict set gated_flops [[$iterm getInst] getName] 1
    }
    eco_place_at $buffer [eco_centroid [lmap iterm $group {$iterm getInst}]]
    lappend ::eco_new_cells $name
    incr clock_buffers
  }
}
set ::eco_movable [lsort $::eco_new_cells]
eco_legalize

# the gates hang on the nearest leaf of the root clock with room
foreach gate $new_gates {
  lassign [eco_center $gate] x y
  set iterm [$gate findITerm CLK]
  set root [$iterm getNet]
  lassign [eco_tree_leaf $root $x $y $::eco_fanout_limit] leaf distance
  if {$leaf eq ""} {
    set leaf [eco_new_clock_leaf $root $x $y]
    incr clock_buffers
  }
  if {$leaf ne $root} {
    eco_connect $iterm $leaf
  }
}
puts "eco: [llength $new_gates] clock gates, $clock_buffers leaf buffers for them"

# registers: a leaf of their own clock with room, or a new leaf buffer;
# those of the new gates already have theirs
set clock_buffers 0
foreach flop $new_registers {
  if {[dict exists $gated_flops [$flop getName]]} {
    continue
  }
  lassign [eco_center $flop] x y
  set iterm [$flop findITerm CLK]
  set root [$iterm getNet]
  lassign [eco_tree_leaf $root $x $y $::eco_fanout_limit] leaf distance
  if {$leaf eq "" || $distance > $::env(ECO_CLOCK_REACH) * $dbu} {
    if {![catch {eco_new_clock_leaf $root $x $y} new_leaf]} {
      set leaf $new_leaf
      incr clock_buffers
    } elseif {$leaf eq ""} {
      error $new_leaf
    }
  }
  if {$leaf ne $root} {
    eco_connect $iterm $leaf
  }
}
puts "eco: [llength $new_registers] registers on the clock tree, $clock_buffers new leaf buffers"

# reset, scan enable and test enable from the nearest leaf of their trees
foreach flop [concat $new_registers $new_gates] {
  lassign [eco_center $flop] x y
  foreach pin {RESET_B SCE} {
    if {[$flop findITerm $pin] eq "NULL"} {
      continue
    }
    set iterm [$flop findITerm $pin]
    set root [$iterm getNet]
    lassign [eco_tree_leaf $root $x $y $::eco_fanout_limit] leaf distance
    if {$leaf ne "" && $leaf ne $root} {
      eco_connect $iterm $leaf
    }
  }
}

# scan: each new register follows the nearest flop of a chain that is not
# longer than the shortest by more than one
eco_stitch $new_registers $::env(SCAN_SYNC_FIRST_STAGES)

set ::eco_movable [lsort $::eco_new_cells]
eco_legalize

# setup and limits on placement estimates, ahead of routing; hold waits for
# the extracted wires
source $::env(FLOW_DIR)/eco/timing.tcl
eco_read_corners
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach pass {1 2} {
  eco_balance_gates $new_gates [eco_port_net clk] $::eco_fanout_limit
  estimate_parasitics -placement
}
eco_report_timing 2_placed

# the estimates read every old path worse than its routed wires, so only
# the new cells are repaired here
set kept {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $::eco_movable [$inst getName]] < 0 && ![$inst isDoNotTouch]} {
    lappend kept $inst
  }
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
eco_repair {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} \
  {repair_timing -setup -setup_margin $::env(ECO_PLACED_SETUP_MARGIN) {*}$::eco_setup_flags}
foreach inst $kept {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement
eco_report_timing 2_repaired
eco_save 2_place

# every touched net is routed again from its pins
eco_destroy_wires
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_edit.rpt
eco_save 3_grt
