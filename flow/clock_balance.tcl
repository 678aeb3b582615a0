proc clock_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

# Resizes the buffers of a built tree, from the root down, so that the mean
# arrival at the registers below each comes nearer the mean of all. Every size
# is tried on the timer, which holds the routed wires, and judged by its
# siblings too, whose arrival its input load moves. Gates and cells under
# dont_touch keep their size, and no output slew may pass slew_limit.
# Returns the resized cells.
proc balance_clock_tree {root tolerance slew_limit} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

  # the tree through buffers, inverters and gates, and the registers at its leaves
  set children [dict create]
  set parents [dict create]
  set registers [dict create]
  set order {}
  set pending [list [list "" $root]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell] || [string match {sg13g2_*lgcp*} $cell]} {
        dict lappend children $parent $inst
        dict set parents $inst $parent
        lappend order $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list $inst [$output getNet]]
          }
        }
      } elseif {[string match {sg13g2_*df*} $cell]} {
        dict lappend registers $parent [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
  }

  # mean register arrival below each cell, leaves first
  set sum [dict create]
  set count [dict create]
  foreach inst [lreverse $order] {
    set total 0.0
    set number 0
    if {[dict exists $registers $inst]} {
      set total [tcl::mathop::+ 0.0 {*}[dict get $registers $inst]]
      set number [llength [dict get $registers $inst]]
    }
    if {[dict exists $children $inst]} {
      foreach child [dict get $children $inst] {
        set total [expr {$total + [dict get $sum $child]}]
        incr number [dict get $count $child]
      }
    }
    dict set sum $inst $total
    dict set count $inst $number
  }
  set all [concat {*}[dict values $registers]]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set start [dict create]
  foreach inst $order {
    if {[dict get $count $inst] > 0} {
      dict set start $inst [get_property [clock_output_pin $inst] arrival_max_rise]
    }
  }

  # a group of siblings costs the squares of what lies beyond the tolerance, by register
  set resized {}
  foreach inst $order {
    set cell [[$inst getMaster] getName]
    if {[dict get $count $inst] == 0 || $cell ni $sizes || [$inst isDoNotTouch]} {
      continue
    }
    set siblings {}
    foreach sibling [dict get $children [dict get $parents $inst]] {
      if {[dict get $count $sibling] > 0} {
        lappend siblings $sibling
      }
    }
    set best $cell
    set best_cost ""
    foreach size [concat [list $cell] [lsearch -all -inline -not -exact $sizes $cell]] {
      $inst swapMaster [[ord::get_db] findMaster $size]
      if {[get_property [clock_output_pin $inst] slew_max] > $slew_limit} {
        continue
      }
      set cost 0.0
      foreach sibling $siblings {
        set error [expr {[dict get $sum $sibling] / [dict get $count $sibling] - $mean
          + [get_property [clock_output_pin $sibling] arrival_max_rise] - [dict get $start $sibling]}]
        set excess [expr {max(0.0, abs($error) - $tolerance)}]
        set cost [expr {$cost + [dict get $count $sibling] * $excess * $excess}]
      }
      if {$best_cost eq "" || $cost < 0.9 * $best_cost} {
        set best $size
        set best_cost $cost
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    if {$best ne $cell} {
      lappend resized $inst
    }
  }

  # leaves that stay early get a buffer in front, of the size that brings them nearest
  set block [ord::get_db_block]
  foreach inst $order {
    set name "clkdelay_[$inst getName]"
    if {![dict exists $registers $inst] || [dict exists $children $inst] || [$inst isDoNotTouch]
        || [[$inst getMaster] getName] ni $sizes || [$block findInst $name] ne "NULL"} {
      continue
    }
    set arrival [get_property [clock_output_pin $inst] arrival_max_rise]
    set error [expr {[dict get $sum $inst] / [dict get $count $inst] - $mean + $arrival - [dict get $start $inst]}]
    if {$error > -$tolerance} {
      continue
    }
    set input [$inst findITerm A]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    # a net named as its driver breaks netlist readers that keep one namespace
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set best ""
    foreach size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set after [expr {$error + [get_property [clock_output_pin $inst] arrival_max_rise] - $arrival}]
      if {$best eq "" || abs($after) < $best_error} {
        set best $size
        set best_error [expr {abs($after)}]
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    lappend resized $buffer
  }
  return $resized
}

# spread of the latest arrival over a clock's registers, at the slowest corner loaded
proc clock_spread {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match {sg13g2_*df*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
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
      set cell [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell]
          || [string match {sg13g2_*lgcp*} $cell])} {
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
