source $::env(FLOW_DIR)/clock_port.tcl

set ::eco_touched [dict create]
set ::eco_touched_now [dict create]
set ::eco_new_cells {}
set ::eco_removed_cells {}
set ::eco_resized_cells {}
set ::eco_tie_count 0
set ::eco_buffer_count 0
set ::eco_diode_count 0
set ::eco_scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::eco_fanout_limit 8

# repair only sizes and buffers, so that the equivalence proof of the result
# stays within reach, and moves no cell that it leaves unchanged
set ::eco_setup_flags {-skip_pin_swap -skip_gate_cloning -skip_remap -skip_buffer_removal -skip_cell_moves -skip_last_gasp -copy_registers off}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
    dict set ::eco_touched_now [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  return $old
}

# the database keeps the brackets of some names escaped, as the netlist wrote them
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the input port's net, or the net behind its port buffer, which the logic reads
proc eco_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "eco: no net on port $name"
  }
  set net [$port getNet]
  set loads [eco_loads $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[eco_is_buffer $buffer]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set inst [eco_find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "eco_net_[string map {. _ [ _ ] _ \\ {} $ _} $inst_name]_$pin"]
    $iterm connect $net
    eco_touch $net
  }
  return [$iterm getNet]
}

# a tie cell of its own for each load, as the flow places them
proc eco_tie_net {value load_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$value eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set name "eco_tie_[incr ::eco_tie_count]"
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lappend ::eco_new_cells $name
  eco_touch $net
  return $net
}

proc eco_reference_net {reference load_name} {
  set block [ord::get_db_block]
  lassign $reference kind first second
  switch -- $kind {
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    pin {
      return [eco_pin_net $first $second]
    }
    port {
      return [eco_port_net $first]
    }
    const {
      return [eco_tie_net $first $load_name]
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

proc eco_is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# nets of a buffer tree below a net, by depth; repair puts inverter pairs
# into such trees too, so only the nets of the root's polarity are returned
proc eco_tree_nets {root} {
  set nets [list [list $root 0]]
  set index 0
  set result {}
  while {$index < [llength $nets]} {
    lassign [lindex $nets $index] net parity
    incr index
    if {$parity == 0} {
      lappend result $net
    }
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[eco_is_buffer $inst] || [eco_is_inverter $inst]} {
        set output [eco_output_net $inst]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {[eco_is_inverter $inst] ? 1 - $parity : $parity}]]
        }
      }
    }
  }
  return $result
}

# nearest net of a buffer tree that still has room for one load and drives
# no buffer itself, or an empty string
proc eco_tree_leaf {root x y limit} {
  set best ""
  set best_distance 0
  foreach net [eco_tree_nets $root] {
    set loads [eco_loads $net]
    if {[llength $loads] >= $limit} {
      continue
    }
    set leaf 1
    set sinks {}
    foreach iterm $loads {
      if {[eco_is_buffer [$iterm getInst]] || [eco_is_inverter [$iterm getInst]]} {
        set leaf 0
      } elseif {[eco_placed [$iterm getInst]]} {
        lappend sinks [eco_center [$iterm getInst]]
      }
    }
    if {!$leaf || [llength $sinks] == 0} {
      continue
    }
    set distance ""
    foreach sink $sinks {
      set d [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc eco_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco_read_list {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set items [split [string trim [read $file]] "\n"]
  close $file
  return [lsearch -all -inline -not -exact $items ""]
}

proc eco_save {name} {
  write_db $::env(ECO_RESULTS)/$name.odb
  eco_write_list $::env(ECO_RESULTS)/$name.touched [dict keys $::eco_touched]
  eco_write_list $::env(ECO_RESULTS)/$name.cells $::eco_new_cells
  eco_write_list $::env(ECO_RESULTS)/$name.removed $::eco_removed_cells
  eco_write_list $::env(ECO_RESULTS)/$name.resized $::eco_resized_cells
  puts "eco: saved $name, [dict size $::eco_touched] nets touched, [llength $::eco_new_cells] cells added, [llength $::eco_removed_cells] removed"
}

proc eco_restore {name} {
  read_db $::env(ECO_RESULTS)/$name.odb
  set ::eco_touched [dict create]
  set ::eco_touched_now [dict create]
  foreach net [eco_read_list $::env(ECO_RESULTS)/$name.touched] {
    dict set ::eco_touched $net 1
  }
  set ::eco_new_cells [eco_read_list $::env(ECO_RESULTS)/$name.cells]
  set ::eco_removed_cells [eco_read_list $::env(ECO_RESULTS)/$name.removed]
  set ::eco_resized_cells [eco_read_list $::env(ECO_RESULTS)/$name.resized]
}

# every unchanged cell stays where it is while the new ones are legalized
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $::eco_movable [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  set name [$master getName]
  return [expr {![string match sg13g2_*df* $name] && ![string match sg13g2_*gcp* $name] && ![string match sg13g2_dl* $name] || [string match sg13g2_dlygate* $name]}]
}

# scan inputs on a net or its buffer tree, and port buffers that drive a scan output
proc eco_scan_successors {net} {
  set found {}
  foreach tree_net [eco_tree_nets $net] {
    foreach iterm [eco_loads $tree_net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      } elseif {[eco_is_buffer $inst]} {
        set output [eco_output_net $inst]
        if {$output ne "NULL" && [lsearch -glob [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*] >= 0} {
          lappend found $iterm
        }
      }
    }
  }
  return $found
}

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc eco_output_port_input {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set driver [eco_driver [$port getNet]]
  if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
    error "eco: output port $name has no port buffer"
  }
  return [[$driver getInst] findITerm A]
}

# a leaf buffer beside the nearest leaf, on the same parent net; new
# registers fill it later, so it is of the strong leaf master
proc eco_new_clock_leaf {root x y} {
  set block [ord::get_db_block]
  lassign [eco_tree_leaf $root $x $y 1000000] nearest distance
  set driver [eco_driver $nearest]
  if {$driver eq "" || ![eco_is_buffer [$driver getInst]]} {
    error "eco: clock net [$root getName] is full and has no leaf buffer to copy"
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {[llength [eco_loads $parent]] >= $::eco_fanout_limit} {
    error "eco: clock net [$parent getName] has no room for another leaf buffer"
  }
  set name "eco_clkbuf_[incr ::eco_buffer_count]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  eco_connect [$buffer findITerm A] $parent
  eco_connect [$buffer findITerm X] $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_new_cells $name
  return $net
}

# scan inputs that a net reaches through buffers and inverter pairs
proc eco_scan_loads {net} {
  set found {}
  foreach tree_net [eco_tree_nets $net] {
    foreach iterm [eco_loads $tree_net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc eco_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {1} {
      set loads [eco_scan_loads $net]
      if {[llength $loads] == 0} {
        break
      }
      if {[llength $loads] > 1} {
        error "eco: chain $index forks after [llength $chain] flops"
      }
      set flop [[lindex $loads 0] getInst]
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
    }
    lappend chains $chain
  }
  return $chains
}

proc eco_stitch {flops sync_patterns} {
  set chains [eco_chains]
  set domains {}
  foreach chain $chains {
    lappend domains [clock_port [lindex $chain 0]]
  }
  foreach flop $flops {
    set domain [clock_port $flop]
    set shortest ""
    foreach chain $chains chain_domain $domains {
      if {$chain_domain eq $domain && ($shortest eq "" || [llength $chain] < $shortest)} {
        set shortest [llength $chain]
      }
    }
    if {$shortest eq ""} {
      error "eco: no chain of [$flop getName]'s clock $domain"
    }
    lassign [eco_center $flop] x y
    set best ""
    set index -1
    foreach chain $chains chain_domain $domains {
      incr index
      if {$chain_domain ne $domain || [llength $chain] > $shortest + 1} {
        continue
      }
      set position 0
      foreach member $chain {
        set skip 0
        foreach pattern $sync_patterns {
          if {[string match $pattern [string map {\\ {}} [$member getName]]]} {
            set skip 1
          }
        }
        if {!$skip} {
          lassign [eco_center $member] member_x member_y
          set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $index $position $distance]
          }
        }
        incr position
      }
    }
    lassign $best index position distance
    set chain [lindex $chains $index]
    set previous [lindex $chain $position]
    set previous_q [[$previous findITerm Q] getNet]
    set q [eco_pin_net [$flop getName] Q]
    foreach iterm [eco_scan_successors $previous_q] {
      eco_connect $iterm $q
    }
    eco_connect [$flop findITerm SCD] $previous_q
    lset chains $index [linsert $chain [expr {$position + 1}] $flop]
  }
  set lengths [lmap chain $chains {llength $chain}]
  puts "eco: chain lengths $lengths"
}

# runs repair commands and counts the cells that they add, resize and
# remove; changed cells may move, and their nets are routed again
proc eco_repair {args} {
  set_opt_config -keep_logic 1 -copy_registers off
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  foreach command $args {
    uplevel #0 $command
  }
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend ::eco_new_cells $name
      lappend changed $name
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      if {[lsearch -exact $::eco_new_cells $name] < 0 && [lsearch -exact $::eco_resized_cells $name] < 0} {
        lappend ::eco_resized_cells $name
      }
      lappend changed $name
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      if {[lsearch -exact $::eco_new_cells $name] >= 0} {
        set ::eco_new_cells [lsearch -all -inline -not -exact $::eco_new_cells $name]
      } else {
        set ::eco_resized_cells [lsearch -all -inline -not -exact $::eco_resized_cells $name]
        lappend ::eco_removed_cells $name
      }
      incr removed
    }
  }
  puts "eco: repair added $added cells, resized $resized and removed $removed"

  # resized cells may grow into a neighbour, so they move with the new ones
  set ::eco_movable [lsort [concat $::eco_new_cells $::eco_resized_cells]]
  set places [dict create]
  foreach name $::eco_movable {
    dict set places $name [[$block findInst $name] getLocation]
  }
  eco_legalize
  foreach name $::eco_movable {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $places $name]} {
      lappend changed $name
    }
  }
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        eco_touch [$iterm getNet]
      }
    }
  }
}

# wires of the nets that this session changed, for the router to lay again
proc eco_destroy_wires {} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name [dict keys $::eco_touched_now] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets destroyed"
}

proc eco_centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $insts {
    if {[eco_placed $inst]} {
      lassign [eco_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "eco: no placed cell among [llength $insts]"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc eco_place_at {inst point} {
  set master [$inst getMaster]
  lassign $point x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# sinks split by halves along their wider spread into groups of at most
# limit, with as few groups as that allows
proc eco_clusters {iterms limit} {
  set count [llength $iterms]
  if {$count <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [concat [list $iterm] [eco_center [$iterm getInst]]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {(($groups + 1) / 2) * $limit}]
  return [concat [eco_clusters [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [eco_clusters [lrange $sorted $first end] $limit]]
}

proc eco_arrival {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# a new gate's registers should see the clock when the root's own registers
# do, so each gate moves to the net of the root tree with room whose arrival
# best makes up for the gate, its leaf buffers and its wire. The wire's delay
# is a rough guess, so the caller repeats this on the new wires.
proc eco_balance_gates {gates root limit} {
  set nets [eco_tree_nets $root]
  set arrivals {}
  set index 0
  foreach net $nets {
    foreach iterm [eco_loads $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]
          && [incr index] % 8 == 0} {
        lappend arrivals [eco_arrival [$iterm getInst] CLK]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts "eco: root registers' median clock arrival [format %.3f $target] ns"
  foreach gate $gates {
    set gate_arrival [eco_arrival $gate CLK]
    set sinks {}
    foreach buffer_input [eco_loads [[$gate findITerm GCLK] getNet]] {
      foreach iterm [eco_loads [eco_output_net [$buffer_input getInst]]] {
        lappend sinks [eco_arrival [$iterm getInst] CLK]
      }
    }
    set insertion [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks] - $gate_arrival}]
    set wanted [expr {$target - $insertion}]
    lassign [eco_center $gate] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set current [[$gate findITerm CLK] getNet]
    set best ""
    set best_cost 0
    foreach net $nets {
      set driver [eco_driver $net]
      if {$driver eq "" || ($net ne $current && [llength [eco_loads $net]] >= $limit)} {
        continue
      }
      lassign [eco_center [$driver getInst]] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      if {$distance > 400 && $net ne $current} {
        continue
      }
      set arrival [eco_arrival [$driver getInst] [[$driver getMTerm] getName]]
      set cost [expr {abs($arrival + 0.0005 * $distance - $wanted)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$best ne $current} {
      eco_connect [$gate findITerm CLK] $best
    }
    puts "eco: [$gate getName] insertion [format %.3f $insertion] ns, on [$best getName] at [format %.3f $best_arrival] ns, [format %.0f $best_distance] um away"
  }
}

# the SRAMs' views carry no gate area, so the router's antenna check passes
# long wires into their pins that sign-off fails: every rewired net into a
# macro gets a diode beside one of its pins
proc eco_macro_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins {}
    set guarded 0
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins $iterm
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        set guarded 1
      }
    }
    if {$guarded} {
      continue
    }
    # one diode a net keeps its fanout within the limit
    foreach iterm [lrange $pins 0 0] {
      lassign [$iterm getAvgXY] found x y
      while {[$block findInst "eco_diode_[incr ::eco_diode_count]"] ne "NULL"} {}
      set diode [odb::dbInst_create $block $master "eco_diode_$::eco_diode_count"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      eco_connect [$diode findITerm A] $net
      lappend ::eco_new_cells [$diode getName]
      incr count
    }
  }
  puts "eco: $count antenna diodes at macro pins"
  return $count
}
