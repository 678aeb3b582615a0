set ::clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the tree builder also uses inverters, which are resized among their own sizes
set ::clock_inverter_sizes {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

proc clock_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

proc is_clock_tree_cell {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell]
    || [string match {sg13g2_*lgcp*} $cell]}]
}

proc dict_get_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# register clock pins of a clock, macros left out, as make check-clocks counts them
proc clock_register_pins {clock} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return $pins
}

# spread of the latest arrival over a clock's register clock pins, at the slowest corner loaded
proc clock_spread {clock} {
  set arrivals [lsort -real [lmap pin [dict values [clock_register_pins $clock]] {get_property $pin arrival_max_rise}]]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

# buffers, inverters and gates below a root net, with the input by which each
# hangs on its parent, and the register clock pins below each
proc clock_tree {root registers} {
  set tree [dict create children {} parent {} input {} order {} leaf {} output {}]
  set sinks [dict create]
  set pending [list [list "" $root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_tree_cell $inst]} {
        dict set tree children $parent [concat [dict_get_or [dict get $tree children] $parent {}] [list $inst]]
        dict set tree parent $inst $parent
        dict set tree input $inst $iterm
        dict lappend tree order $inst
        dict set tree output $inst [clock_output_pin $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list $inst [$output getNet]]
          }
        }
      } else {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        set name [expr {$pin eq "" ? "" : [get_full_name $pin]}]
        if {$name ne "" && [dict exists $registers $name]} {
          dict lappend sinks $parent $name
          dict set tree leaf $name $parent
        }
      }
    }
  }

  # every register below each cell, leaves first
  set below [dict create]
  foreach inst [lreverse [dict get $tree order]] {
    set names [dict_get_or $sinks $inst {}]
    foreach child [dict_get_or [dict get $tree children] $inst {}] {
      lappend names {*}[dict get $below $child]
    }
    dict set below $inst $names
  }
  dict set tree below $below
  return $tree
}

# squares of what lies outside the band, by register
proc clock_band_cost {arrivals center half_band} {
  set cost 0.0
  foreach arrival $arrivals {
    set excess [expr {abs($arrival - $center) - $half_band}]
    if {$excess > 0} {
      set cost [expr {$cost + $excess * $excess}]
    }
  }
  return $cost
}

# slews at the output of a cell and of its parent, which must stay under the limit
proc clock_slews_met {tree inst slew_limit} {
  set pins [list [clock_output_pin $inst]]
  set parent [dict get $tree parent $inst]
  if {$parent ne ""} {
    lappend pins [dict get $tree output $parent]
  }
  foreach pin $pins {
    if {[get_property $pin slew_max] > $slew_limit} {
      return 0
    }
  }
  return 1
}

proc clock_buffer_insert {inst input name} {
  set block [ord::get_db_block]
  set original [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  # a net named as its driver breaks netlist readers that keep one namespace
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $original
  $input disconnect
  $input connect $net
  [$buffer findITerm X] connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# a buffer after a cell takes over the cell's output net, and the cell drives it alone
proc clock_buffer_append {inst name} {
  set block [ord::get_db_block]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set original [$output getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  $output disconnect
  $output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $original
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_buffer_unappend {buffer inst} {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set original [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  $output disconnect
  $output connect $original
  odb::dbNet_destroy $net
}

proc clock_buffer_put_in {kind inst input name} {
  if {$kind eq "insert"} {
    return [clock_buffer_insert $inst $input $name]
  }
  return [clock_buffer_append $inst $name]
}

proc clock_buffer_take_out {kind buffer inst input} {
  if {$kind eq "insert"} {
    clock_buffer_remove $buffer $input
  } else {
    clock_buffer_unappend $buffer $inst
  }
}

proc clock_buffer_remove {buffer input} {
  set net [$input getNet]
  set original [[$buffer findITerm A] getNet]
  $input disconnect
  $input connect $original
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Evens out one clock's registers on the routed wires by changing a few cells
# near the extremes. The cells above the registers furthest outside a band
# around the middle of the spread are resized, or an early one gets a buffer
# before or after it, one change at a time, each tried on the timer. A change
# is kept only if it lowers the squares of what lies outside the band without
# widening the spread or taking a slew past slew_limit. No change may route a
# net longer than net_limit (um) again, because the new wire of such a net
# moves every branch below it by more than the timer foresaw. Returns the
# changes.
proc balance_clock_tree {clock root half_band slew_limit cell_limit net_limit} {
  set block [ord::get_db_block]
  set registers [clock_register_pins $clock]
  set tree [clock_tree $root $registers]
  set arrival [dict create]
  dict for {name pin} $registers {
    dict set arrival $name [get_property $pin arrival_max_rise]
  }
  set values [lsort -real [dict values $arrival]]
  set center [expr {([lindex $values 0] + [lindex $values end]) / 2}]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  set cost [clock_band_cost $values $center $half_band]
  set unreached [expr {[dict size $registers] - [dict size [dict get $tree leaf]]}]
  if {$unreached > 0} {
    puts "clock balance: [get_name $clock], $unreached registers not reached through buffers and gates"
  }
  set changes {}
  set changed [dict create]

  while {[dict size $changed] < $cell_limit && $cost > 0} {
    # the leaves that hold the registers furthest outside the band
    set worst [dict create]
    dict for {name value} $arrival {
      set excess [expr {abs($value - $center) - $half_band}]
      set leaf [dict_get_or [dict get $tree leaf] $name ""]
      if {$excess > 0 && $leaf ne "" && $excess > abs([dict_get_or $worst $leaf 0.0])} {
        dict set worst $leaf [expr {$value > $center ? $excess : -$excess}]
      }
    }
    set leaves [lrange [lsort -real -decreasing -index 1 [lmap {leaf excess} $worst {list $leaf [expr {abs($excess)}] $excess}]] 0 3]

    # each leaf and the cells above it whose registers lie on the same side
    set candidates [dict create]
    foreach entry $leaves {
      lassign $entry inst size excess
      set side [expr {$excess > 0 ? 1 : -1}]
      while {$inst ne ""} {
        set names [dict get $tree below $inst]
        set mean [expr {[tcl::mathop::+ 0.0 {*}[lmap name $names {dict get $arrival $name}]] / [llength $names]}]
        if {[dict exists $candidates $inst] || ([dict exists $worst $inst] == 0 && ($mean - $center) * $side < $half_band / 2)} {
          break
        }
        dict set candidates $inst $side
        set inst [dict get $tree parent $inst]
      }
    }

    # every size of each, and a buffer before or after an early one, where
    # the nets that must be routed again are short
    set best ""
    set best_cost [expr {0.98 * $cost}]
    dict for {inst side} $candidates {
      if {[$inst isDoNotTouch]} {
        continue
      }
      set input [dict get $tree input $inst]
      set input_short [expr {[clock_net_length [$input getNet]] <= $net_limit}]
      set output_short [expr {[clock_net_length [clock_output_net $inst]] <= $net_limit}]
      set cell [[$inst getMaster] getName]
      set name "clkdelay_[$inst getName]"
      set trials {}
      foreach family [list $::clock_buffer_sizes $::clock_inverter_sizes] {
        if {$input_short && $output_short && $cell in $family} {
          foreach size $family {
            if {$size ne $cell} {
              lappend trials [list resize $size]
            }
          }
        }
      }
      if {$side < 0 && [$block findInst $name] eq "NULL" && [$block findNet "${name}_clock"] eq "NULL"
          && [$block findInst "${name}_clock"] eq "NULL"} {
        foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
          if {$input_short} {
            lappend trials [list insert $size]
          }
          if {$output_short} {
            lappend trials [list append $size]
          }
        }
      }
      if {[llength $trials] == 0} {
        continue
      }

      set affected [clock_affected $tree $inst $registers]
      set inside [dict create]
      foreach register $affected {
        dict set inside $register 1
      }
      set rest {}
      dict for {register value} $arrival {
        if {![dict exists $inside $register]} {
          lappend rest $value
        }
      }
      set rest_cost [clock_band_cost $rest $center $half_band]
      set rest [lsort -real $rest]
      set buffer ""
      set placed ""
      foreach trial $trials {
        lassign $trial kind size
        if {$kind ne $placed && $buffer ne ""} {
          clock_buffer_take_out $placed $buffer $inst $input
          set buffer ""
        }
        if {$kind eq "resize"} {
          $inst swapMaster [[ord::get_db] findMaster $size]
        } else {
          if {$buffer eq ""} {
            set buffer [clock_buffer_put_in $kind $inst $input $name]
            set placed $kind
          }
          $buffer swapMaster [[ord::get_db] findMaster $size]
        }
        set slews_met [clock_slews_met $tree $inst $slew_limit]
        if {$slews_met && $buffer ne ""} {
          set slews_met [expr {[get_property [clock_output_pin $buffer] slew_max] <= $slew_limit}]
        }
        if {$slews_met} {
          set new [lmap register $affected {get_property [dict get $registers $register] arrival_max_rise}]
          set trial_cost [expr {$rest_cost + [clock_band_cost $new $center $half_band]}]
          set sorted [lsort -real [concat [lrange $rest 0 0] [lrange $rest end end] $new]]
          set trial_spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
          if {$trial_cost < $best_cost && $trial_spread <= $spread + 0.001} {
            set best [list $inst $kind $size]
            set best_cost $trial_cost
          }
        }
        if {$kind eq "resize"} {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
      }
      if {$buffer ne ""} {
        clock_buffer_take_out $placed $buffer $inst $input
      }
    }
    if {$best eq ""} {
      break
    }

    # the best change is made, and the tree and arrivals follow it
    lassign $best inst kind size
    set input [dict get $tree input $inst]
    set parent [dict get $tree parent $inst]
    if {$kind eq "resize"} {
      lappend changes [list resize $inst [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      $inst swapMaster [[ord::get_db] findMaster $size]
      dict set changed $inst 1
    } else {
      set buffer [clock_buffer_put_in $kind $inst $input "clkdelay_[$inst getName]"]
      $buffer swapMaster [[ord::get_db] findMaster $size]
      lappend changes [list $kind $buffer $inst $input]
      dict set changed $buffer 1
      dict set tree input $buffer [$buffer findITerm A]
      dict set tree output $buffer [clock_output_pin $buffer]
      dict set tree below $buffer [dict get $tree below $inst]
      if {$kind eq "insert"} {
        set siblings [dict get $tree children $parent]
        set index [lsearch -exact $siblings $inst]
        dict set tree children $parent [lreplace $siblings $index $index $buffer]
        dict set tree children $buffer [list $inst]
        dict set tree parent $buffer $parent
        dict set tree parent $inst $buffer
      } else {
        set below_children [dict_get_or [dict get $tree children] $inst {}]
        dict set tree children $buffer $below_children
        foreach child $below_children {
          dict set tree parent $child $buffer
        }
        dict set tree children $inst [list $buffer]
        dict set tree parent $buffer $inst
        dict for {register leaf} [dict get $tree leaf] {
          if {$leaf eq $inst} {
            dict set tree leaf $register $buffer
          }
        }
      }
    }
    foreach name [clock_affected $tree $inst $registers] {
      dict set arrival $name [get_property [dict get $registers $name] arrival_max_rise]
    }
    set values [lsort -real [dict values $arrival]]
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    set cost [clock_band_cost $values $center $half_band]
    puts [format "clock balance: %s %s %s, spread %.3f ns, cost %.5f" $kind [$inst getName] $size $spread $cost]
  }
  dict set ::clock_expected [get_name $clock] [list $arrival $tree]
  return $changes
}

# registers whose extracted arrival left the timer's expectation, by leaf net
proc clock_expectation_report {clock} {
  lassign [dict get $::clock_expected [get_name $clock]] expected tree
  set moved [dict create]
  dict for {name pin} [clock_register_pins $clock] {
    if {![dict exists $expected $name]} {
      continue
    }
    set delta [expr {[get_property $pin arrival_max_rise] - [dict get $expected $name]}]
    set leaf [dict_get_or [dict get $tree leaf] $name ""]
    set key [expr {$leaf eq "" ? "" : [$leaf getName]}]
    if {abs($delta) > abs([dict_get_or $moved $key 0.0])} {
      dict set moved $key $delta
    }
  }
  set list [lsort -real -decreasing -index 1 [lmap {leaf delta} $moved {list $leaf [expr {abs($delta)}] $delta}]]
  foreach entry [lrange $list 0 2] {
    lassign $entry leaf size delta
    set path {}
    set inst [[ord::get_db_block] findInst $leaf]
    while {$inst ne "" && $inst ne "NULL"} {
      lappend path [$inst getName]
      set inst [dict_get_or [dict get $tree parent] $inst ""]
    }
    puts [format "clock expectation: %+.3f ns at %s" $delta [join $path " < "]]
  }
}

proc clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# routed length of a net in um
proc clock_net_length {net} {
  if {$net eq "NULL"} {
    return 0.0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_affected {tree inst registers} {
  set parent [dict get $tree parent $inst]
  if {$parent eq ""} {
    return [dict keys $registers]
  }
  return [dict get $tree below $parent]
}

# changes undone, last first; returns the cells whose clock input moved
proc clock_balance_undo {changes} {
  set moved {}
  foreach change [lreverse $changes] {
    if {[lindex $change 0] eq "resize"} {
      lassign $change kind inst cell x y orient
      $inst swapMaster [[ord::get_db] findMaster $cell]
      $inst setOrient $orient
      $inst setLocation $x $y
    } else {
      lassign $change kind buffer inst input
      clock_buffer_take_out $kind $buffer $inst $input
      lappend moved $inst
    }
  }
  return $moved
}

# buffers, inverters and gates of a clock tree
proc clock_tree_cells {root} {
  set cells {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_tree_cell $inst]} {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $cells
}
