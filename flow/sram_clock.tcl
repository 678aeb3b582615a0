proc sram_clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc sram_clock_base {sram} {
  return "sram_[string map {. _} [$sram getName]]"
}

# a point outside every macro and its halo, and inside the core
proc sram_clock_free_point {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(($::env(MACRO_HALO) + 2) * [$block getDbUnitsPerMicron])}]
  if {![info exists ::sram_clock_macros]} {
    set ::sram_clock_macros [lmap inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set inst
    }]
  }
  foreach inst $::sram_clock_macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $halo)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $halo)}]
  return [list $x $y]
}

proc sram_clock_detach {sram} {
  set block [ord::get_db_block]
  set base [sram_clock_base $sram]
  for {set index 0} {[set inst [$block findInst "clkbuf_${base}_$index"]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
  }
  for {set index 0} {[set net [$block findNet "clknet_${base}_$index"]] ne "NULL"} {incr index} {
    odb::dbNet_destroy $net
  }
}

# a chain of buffers from the branch net to the pin, spaced evenly on the line
# from the branch buffer to the pin, in place of the pin's earlier chain
proc sram_clock_chain {sram net count master} {
  set block [ord::get_db_block]
  set base [sram_clock_base $sram]
  sram_clock_detach $sram

  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "clkbuf_${base}_$index"]
    set step [expr {($index + 1) / double($count + 1)}]
    $buffer setLocation {*}[sram_clock_free_point [expr {round($x + ($pin_x - $x) * $step)}] \
      [expr {round($y + ($pin_y - $y) * $step)}]]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_${base}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  $pin connect $net
}

# The SRAM clock pins hang on a branch of their own: one buffer on the clock's
# root net beside its port, and a chain from it to each pin. Every chain's
# length and buffer size are tried on the timer, all pins at once, until its
# arrival passes the target; the one with the least drive within the
# tolerance of the target is kept, else the nearest.
proc sram_clock_attach {pins leads branch_cell} {
  set block [ord::get_db_block]
  set sizes $::env(SRAM_CLOCK_CHAIN_BUFFERS)
  set longest $::env(SRAM_CLOCK_CHAIN_LENGTH)

  set root [$block findNet [lindex $pins 0 1]]

  # branch buffer beside the clock port
  set port [lindex [$root getBTerms] 0]
  set box [[lindex [$port getBPins] 0] getBBox]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] clkbuf_sram_branch]
  $branch setLocation {*}[sram_clock_free_point [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect $root
  set branch_net [odb::dbNet_create $block clknet_sram_branch]
  $branch_net setSigType CLOCK
  [$branch findITerm X] connect $branch_net
  set loads [llength [$root getITerms]]
  if {$loads > $::env(CTS_CLUSTER_SIZE) || [llength $pins] > $::env(CTS_CLUSTER_SIZE)} {
    error "sram clock: the root net has $loads loads and the branch [llength $pins], over the limit"
  }

  # The chains' long nets are routed on Metal4 and Metal5, which the estimate's
  # wire makes about three times too resistive, so the trials read every wire
  # on the layer that they are routed on. The estimate takes the chains' nets
  # as signal nets. The branch buffer loads the port, so the registers' mean
  # arrival is read after it.
  foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    set_wire_rc -signal -layer $::env(SRAM_CLOCK_TRIAL_LAYER) -corner $corner
    set_wire_rc -clock -layer $::env(SRAM_CLOCK_TRIAL_LAYER) -corner $corner
  }
  estimate_parasitics -placement
  set mean [sram_clock_register_mean $pins]
  puts [format "sram clock: registers at a mean of %.3f ns at the slow corner" $mean]

  # each macro's pin aimed at the lead of its size
  set srams [lmap entry $pins {$block findInst [lindex $entry 0]}]
  set targets [dict create]
  foreach sram $srams {
    set lead ""
    foreach {size value} $leads {
      if {[string match "*_${size}_*" [[$sram getMaster] getName]]} {
        set lead $value
      }
    }
    if {$lead eq ""} {
      error "sram clock: no lead given for [[$sram getMaster] getName]"
    }
    dict set targets $sram [expr {$mean - $lead}]
    puts [format "sram clock: %s aimed at %.3f ns" [$sram getName] [dict get $targets $sram]]
  }

  # trials, every pin at once
  set best [dict create]
  set trials [dict create]
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    set active $srams
    set previous [dict create]
    for {set count 1} {$count <= $longest && [llength $active] > 0} {incr count} {
      foreach sram $active {
        sram_clock_chain $sram $branch_net $count $master
      }
      estimate_parasitics -placement
      set still {}
      foreach sram $active {
        set reached [sram_clock_arrival [$sram findITerm A_CLK]]
        set target [dict get $targets $sram]
        set gap [expr {abs($reached - $target)}]
        set drive [expr {$count * [regsub {.*_} $size {}]}]
        dict lappend trials $sram [list $gap $reached $size $count $drive]
        if {![dict exists $best $sram] || $gap < [lindex [dict get $best $sram] 0]} {
          dict set best $sram [list $gap $reached $size $count]
        }
        # past the target, and later with each added buffer
        if {$reached < $target || ![dict exists $previous $sram] || $reached <= [dict get $previous $sram]} {
          lappend still $sram
        }
        dict set previous $sram $reached
      }
      set active $still
    }
  }

  # Of the chains that land within the tolerance of the aim, the one with the
  # least drive in all is taken, since the chain toggles every cycle; the
  # closest is taken where none does.
  dict for {sram choice} $best {
    set cheapest ""
    foreach trial [dict get $trials $sram] {
      lassign $trial gap reached size count drive
      if {$gap <= $::env(SRAM_CLOCK_LEAD_TOLERANCE)
          && ($cheapest eq "" || $drive < [lindex $cheapest 4])} {
        set cheapest $trial
      }
    }
    if {$cheapest ne ""} {
      dict set best $sram [lrange $cheapest 0 3]
    }
  }

  # chosen chains
  dict for {sram choice} $best {
    lassign $choice gap reached size count
    sram_clock_chain $sram $branch_net $count [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  sram_clock_report $pins
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set_dont_touch [get_cells clkbuf_sram_branch]
  set_dont_touch [get_nets clknet_sram_branch]
  dict for {sram choice} $best {
    lassign $choice gap reached size count
    set base [sram_clock_base $sram]
    puts [format "sram clock: %s, %d of %s" [$sram getName] $count $size]
    set_dont_touch [get_cells "clkbuf_${base}_*"]
    set_dont_touch [get_nets "clknet_${base}_*"]
  }
}

proc sram_clock_register_mean {pins} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq [lindex $pins 0 1]} {
        set root_clock $clock
      }
    }
  }
  set arrivals [lmap pin [all_registers -clock $root_clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc sram_clock_report {pins} {
  set mean [sram_clock_register_mean $pins]
  foreach entry $pins {
    set reached [sram_clock_arrival [[[ord::get_db_block] findInst [lindex $entry 0]] findITerm A_CLK]]
    puts [format "sram clock: %s at %.3f ns, lead %.3f ns on the mean" [lindex $entry 0] $reached [expr {$mean - $reached}]]
  }
}
