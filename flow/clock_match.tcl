# A chain of buffers at a clock port brings that clock's registers to the mean
# arrival of another clock's registers, so that the chip can reach both clock
# pins at one time and still balance each to its own registers. The chain sits
# between the port and the root of the tree that the tree builder made, beside
# the port. Each length and buffer size is tried on the timer; of the chains
# that land within the tolerance, the one with the least drive is kept, else
# the nearest.

proc clock_match_mean {clock} {
  set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  if {[llength $arrivals] == 0} {
    error "clock match: no register on $clock"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc clock_match_detach {port} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set last ""
  for {set index 0} {[set inst [$block findInst "clkbuf_match_${port}_$index"]] ne "NULL"} {incr index} {
    set last [[$inst findITerm X] getNet]
  }
  if {$last ne ""} {
    foreach iterm [$last getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $root
      }
    }
  }
  for {set index 0} {[set inst [$block findInst "clkbuf_match_${port}_$index"]] ne "NULL"} {incr index} {
    odb::dbInst_destroy $inst
  }
  for {set index 0} {[set net [$block findNet "clknet_match_${port}_$index"]] ne "NULL"} {incr index} {
    odb::dbNet_destroy $net
  }
}

proc clock_match_chain {port count master} {
  set block [ord::get_db_block]
  clock_match_detach $port
  set bterm [$block findBTerm $port]
  set root [$bterm getNet]
  set loads [lmap iterm [$root getITerms] {set iterm}]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [sram_clock_free_point [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  set net $root
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "clkbuf_match_${port}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "clknet_match_${port}_$index"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc clock_match {port clock reference} {
  set sizes $::env(CLOCK_MATCH_BUFFERS)
  set longest $::env(CLOCK_MATCH_LENGTH)
  set tolerance $::env(CLOCK_MATCH_TOLERANCE)

  set target [clock_match_mean $reference]
  set start [clock_match_mean $clock]
  puts [format "clock match: %s registers at a mean of %.3f ns, %s registers at %.3f ns, at the slow corner" \
    $reference $target $clock $start]
  if {$start >= $target} {
    puts "clock match: $clock already reaches its registers no earlier than $reference, no chain"
    return
  }

  set trials {}
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    if {$master eq "NULL"} {
      error "clock match: no cell $size"
    }
    set previous $start
    for {set count 1} {$count <= $longest} {incr count} {
      clock_match_chain $port $count $master
      estimate_parasitics -placement
      set reached [clock_match_mean $clock]
      set drive [expr {$count * [regsub {.*_} $size {}]}]
      lappend trials [list [expr {abs($reached - $target)}] $reached $size $count $drive]
      # past the target, or no later with the added buffer
      if {$reached >= $target || $reached <= $previous} {
        break
      }
      set previous $reached
    }
  }

  set chosen ""
  foreach trial $trials {
    lassign $trial gap reached size count drive
    if {$gap <= $tolerance && ($chosen eq "" || $drive < [lindex $chosen 4])} {
      set chosen $trial
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex [lsort -real -index 0 $trials] 0]
  }
  lassign $chosen gap reached size count drive
  clock_match_chain $port $count [[ord::get_db] findMaster $size]
  estimate_parasitics -placement
  set reached [clock_match_mean $clock]
  puts [format "clock match: %s, %d of %s, registers at %.3f ns against %.3f ns (%+.3f)" \
    $port $count $size $reached $target [expr {$reached - $target}]]
  set_dont_touch [get_cells "clkbuf_match_${port}_*"]
  set_dont_touch [get_nets "clknet_match_${port}_*"]
}

# latency midway between the early and late arrival of the clock's rising
# edge at a pin, at one corner, as the port budgets count it
proc clock_match_arrival {pin clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock match: no arrival of $clock at [get_full_name $pin] at the $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_match_chain_insts {port} {
  set block [ord::get_db_block]
  set chain {}
  for {set index 0} {[set inst [$block findInst "clkbuf_match_${port}_$index"]] ne "NULL"} {incr index} {
    lappend chain $inst
  }
  return $chain
}

# On the routed wires the chain is shortened or lengthened by whole buffers of
# its own size, and its last buffer, which drives the tree's root, may take
# another size, so that the larger of the gaps between the two clocks' mean
# register arrival at the corners loaded is least. The inner buffers sit beside
# one another and each adds about the same delay, read off the chain at each
# corner; the registers' arrival with the last buffer at each size is read on
# the timer with the routed parasitics, which a change of size leaves valid.
# Returns the instances whose nets must be routed again.
proc clock_match_trim {prefix port clock reference corners} {
  set block [ord::get_db_block]
  set chain [clock_match_chain_insts $port]
  set count [llength $chain]
  if {$count < 2} {
    puts "clock match: chain of $count at $port, left as it is"
    return {}
  }
  foreach inst $chain {
    $inst setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
  }
  set tail [lindex $chain end]
  set first [get_pins "[[lindex $chain 0] getName]/A"]
  set last_in [get_pins "[$tail getName]/A"]
  set offsets [clock_match_offsets $prefix]
  set gaps {}
  set steps {}
  foreach corner $corners {
    set gap [clock_match_gap $offsets $clock $reference $corner]
    set step [expr {([clock_match_arrival $last_in $clock $corner] - [clock_match_arrival $first $clock $corner]) \
      / ($count - 1)}]
    if {$step <= 0} {
      error "clock match: chain of $port reads [format %.4f $step] ns a buffer at the $corner corner"
    }
    lappend gaps $gap
    lappend steps $step
    puts [format "clock match: routed, %s registers %+.3f ns after %s at the %s corner, %.3f ns an inner chain buffer" \
      $clock $gap $reference $corner $step]
  }

  # the registers' mean arrival with the last buffer at each size, which also
  # moves the stage before it and the root's slew
  set size [[$tail getMaster] getName]
  set lasts [dict create]
  foreach candidate [lsort -unique [concat $::env(CLOCK_MATCH_BUFFERS) $size]] {
    replace_cell [$tail getName] $candidate
    dict set lasts $candidate [lmap corner $corners {mean_clock_arrival $clock $corner}]
  }
  replace_cell [$tail getName] $size
  set own [dict get $lasts $size]

  set best {0 ""}
  set best_worst ""
  dict for {candidate delays} $lasts {
    for {set removed [expr {-$count}]} {$removed < $count - 1} {incr removed} {
      set worst [tcl::mathfunc::max {*}[lmap gap $gaps step $steps delay $delays mine $own {
        expr {abs($gap - $removed * $step + $delay - $mine)}
      }]]
      if {$best_worst eq "" || $worst < $best_worst - 1e-6} {
        set best [list $removed $candidate]
        set best_worst $worst
      }
    }
  }
  lassign $best removed last_size
  if {$last_size eq ""} {
    set last_size $size
  }
  puts [format "clock match: %s chain of %d, %d buffers taken off, the last one %s, largest gap %.3f ns expected" \
    $port $count $removed $last_size $best_worst]

  set root_loads [lmap iterm [[[$tail findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set moved {}
  if {$removed > 0} {
    # the loads move to the output of the last buffer kept
    set keep [lindex $chain [expr {$count - $removed - 1}]]
    set net [[$keep findITerm X] getNet]
    foreach inst [lrange $chain end-[expr {$removed - 1}] end] {
      set out [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
    }
    foreach iterm $root_loads {
      $iterm connect $net
    }
    lappend moved $keep
  } elseif {$removed < 0} {
    set master [$tail getMaster]
    lassign [$tail getLocation] x y
    set net [[$tail findITerm X] getNet]
    foreach iterm $root_loads {
      $iterm disconnect
    }
    lappend moved $tail
    for {set index $count} {$index < $count - $removed} {incr index} {
      set buffer [odb::dbInst_create $block $master "clkbuf_match_${port}_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "clknet_match_${port}_$index"]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
    }
    foreach iterm $root_loads {
      $iterm connect $net
    }
  }
  set chain [clock_match_chain_insts $port]
  set end_inst [lindex $chain end]
  if {[[$end_inst getMaster] getName] ne $last_size} {
    replace_cell [$end_inst getName] $last_size
    lappend moved $end_inst
  }
  foreach inst $chain {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  if {[llength $moved] == 0} {
    return {}
  }
  return [concat $moved [lmap iterm $root_loads {$iterm getInst}]]
}

# Each clock's mean register arrival as the hand-off's balance offsets read
# it (flow/register_insertion.tcl, at a slew of 0 on the clock pins, which no
# command of the router's timer gives), on the netlist and parasitics of the
# last extraction of the routed layout: {corner {clock mean}}.
proc clock_match_offsets {prefix} {
  set netlist $::env(RESULTS_DIR)/${prefix}_match.v
  write_verilog $netlist
  set found [dict create]
  foreach {corner cells spef} [list slow SLOW ${prefix}_slow.spef typ TYP ${prefix}_nominal.spef \
      fast FAST ${prefix}_fast.spef] {
    set spef $::env(RESULTS_DIR)/$spef
    set table $::env(RESULTS_DIR)/${prefix}_registers_$corner.tsv
    set ::env(INSERTION_LIBERTY) [concat $::env(${cells}_LIB_FILES) $::env(ADDITIONAL_${cells}_LIBS)]
    set ::env(INSERTION_NETLIST) $netlist
    set ::env(INSERTION_TOP) $::env(DESIGN_NAME)
    set ::env(INSERTION_SPEF) $spef
    set ::env(INSERTION_SDC) $::env(DESIGN_SDC)
    set ::env(INSERTION_CORNER) $corner
    set ::env(INSERTION_TABLE) $table
    exec sta -no_splash -exit $::env(FLOW_DIR)/register_insertion.tcl >& $::env(LOG_DIR)/${prefix}_registers_$corner.log
    set file [open $table]
    set ended 0
    foreach line [split [read $file] "\n"] {
      set words [split $line "\t"]
      if {[lindex $words 0] eq "clock" && [llength $words] == 8} {
        dict set found $corner [lindex $words 1] [lindex $words 5]
      } elseif {$line eq "end"} {
        set ended 1
      }
    }
    close $file
    if {!$ended} {
      error "clock match: $table ends early"
    }
  }
  return $found
}

proc clock_match_gap {offsets clock reference corner} {
  foreach name [list $clock $reference] {
    if {![dict exists $offsets $corner $name]} {
      error "clock match: no register insertion delay of $name at the $corner corner"
    }
  }
  return [expr {[dict get $offsets $corner $clock] - [dict get $offsets $corner $reference]}]
}

# prints the gap at each corner and returns the largest
proc clock_match_report {prefix clock reference} {
  set offsets [clock_match_offsets $prefix]
  set worst 0.0
  foreach corner {slow typ fast} {
    set gap [clock_match_gap $offsets $clock $reference $corner]
    puts [format "clock match: %s, %s registers %+.3f ns after %s at the %s corner" $prefix $clock \
      $gap $reference $corner]
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}
