# nets of a clock tree from its root, through buffers and inverters
proc sram_clock_tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match {sg13g2_buf_*} $cell] || [string match {sg13g2_inv_*} $cell])} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc sram_clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# a chain of buffers from a tree net to the pin, spread evenly from the
# driver's place to the pin's, in place of the pin's earlier chain
proc sram_clock_detach {sram} {
  set block [ord::get_db_block]
  set base "sram_[string map {. _} [$sram getName]]"
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_${base}_*" [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach old [$block getNets] {
    if {[string match "clknet_${base}_*" [$old getName]]} {
      odb::dbNet_destroy $old
    }
  }
}

proc sram_clock_chain {sram net count master} {
  set block [ord::get_db_block]
  set base "sram_[string map {. _} [$sram getName]]"
  sram_clock_detach $sram

  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[[sram_clock_driver $net] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "clkbuf_${base}_$index"]
    $buffer setLocation [expr {round($x + ($pin_x - $x) * $index / double($count))}] \
      [expr {round($y + ($pin_y - $y) * $index / double($count))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_${base}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $pin connect $net
}

# Every SRAM clock pin gets a chain of buffers from the tree net that should
# give it the lead on the registers' mean arrival. The nets are ranked by a
# rough guess of the chain's delay, and each round tries every pin's next net
# and keeps the best that the timer reads.
proc sram_clock_attach {pins lead buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set fanout_limit $::env(CTS_CLUSTER_SIZE)
  set segment 500.0

  # root clock and the mean arrival at its registers, slow corner
  set root_name [lindex $pins 0 1]
  set root [$block findNet $root_name]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $root_name} {
        set root_clock $clock
      }
    }
  }
  set arrivals {}
  foreach pin [all_registers -clock $root_clock -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set target [expr {$mean - $lead}]
  puts [format "sram clock: %d registers of %s at a mean of %.3f ns, SRAM clock pins aimed at %.3f ns" \
    [llength $arrivals] [get_name $root_clock] $mean $target]

  # nets that drive buffers alone, so that no register's clock moves
  set nets {}
  foreach net [sram_clock_tree_nets $root] {
    set driver [sram_clock_driver $net]
    if {$driver eq ""} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend nets [list $net [sram_clock_arrival $driver]]
    }
  }

  # ranked nets of each pin
  set ranked [dict create]
  foreach entry $pins {
    set sram [$block findInst [lindex $entry 0]]
    lassign [[$sram findITerm A_CLK] getAvgXY] found pin_x pin_y
    set guesses {}
    foreach item $nets {
      lassign $item net arrival
      lassign [[[sram_clock_driver $net] getInst] getLocation] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set count [expr {max(1, int(ceil($distance / $segment)))}]
      set guess [expr {$arrival + 0.25 * $count}]
      lappend guesses [list [expr {abs($guess - $target)}] $net $count]
    }
    dict set ranked $sram [lsort -real -index 0 $guesses]
  }

  set best [dict create]
  set options [dict create]
  foreach round {0 1 2 3 4 5} {
    set tried {}
    dict for {sram guesses} $ranked {
      if {[dict exists $best $sram] && abs([lindex [dict get $best $sram] 0] - $target) < 0.05} {
        continue
      }
      foreach guess [lrange $guesses $round end] {
        lassign $guess cost net count
        if {[llength [$net getITerms]] <= $fanout_limit} {
          sram_clock_chain $sram $net $count $master
          lappend tried [list $sram $net $count]
          break
        }
      }
    }
    if {[llength $tried] == 0} {
      break
    }
    estimate_parasitics -placement
    foreach item $tried {
      lassign $item sram net count
      set reached [sram_clock_arrival [$sram findITerm A_CLK]]
      dict lappend options $sram [list [expr {abs($reached - $target)}] $reached $net $count]
      if {![dict exists $best $sram] || abs($reached - $target) < abs([lindex [dict get $best $sram] 0] - $target)} {
        dict set best $sram [list $reached $net $count]
      }
    }
  }

  # the chains are laid again from scratch, so two pins whose best net was tried
  # apart can meet on one net: each takes its best net that still has room
  dict for {sram choice} $best {
    sram_clock_detach $sram
  }
  set best [dict create]
  dict for {sram tried_nets} $options {
    set placed 0
    foreach option [lsort -real -index 0 $tried_nets] {
      lassign $option gap reached net count
      if {[llength [$net getITerms]] <= $fanout_limit} {
        sram_clock_chain $sram $net $count $master
        dict set best $sram [list $reached $net $count]
        set placed 1
        break
      }
    }
    if {!$placed} {
      error "sram clock: no tried net of [$sram getName] has room for its chain"
    }
  }
  estimate_parasitics -placement
  dict for {sram choice} $best {
    lassign $choice reached net count
    set reached [sram_clock_arrival [$sram findITerm A_CLK]]
    puts [format "sram clock: %s at %.3f ns, lead %.3f ns, %d buffers from %s" [$sram getName] $reached \
      [expr {$mean - $reached}] $count [$net getName]]
    foreach inst [$block getInsts] {
      if {[string match "clkbuf_sram_[string map {. _} [$sram getName]]_*" [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
  }
}
