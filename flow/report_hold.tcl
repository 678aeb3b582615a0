# worst paths of one check at one corner on the final layout, on the flow's own
# extraction of that corner and by the committed func constraints. One corner
# is loaded at a time, as sign-off does, since the ports' reference register is
# chosen over every corner of the session.
# The router's timer checks an output's hold against the reference pin's late
# arrival less reconvergence pessimism, and OpenSTA, as sign-off runs it, against
# the pin's early arrival: 35 to 60 ps apart on the output ports at the fast
# corner. The paths are therefore timed in OpenSTA, which reads the layout from
# the DEF because it refuses the router's database.
set corner [lindex $::env(CORNER_CAPACITANCE) 0]
define_corners $corner
foreach library $::env(REPORT_LIBS) {
  read_liberty -corner $corner $library
}
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# constraints between two readings of the parasitics, as in the flow
set spef $::env(REPORT_DIR)/final_$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

proc pin_name {pin} {
  return [string map {\\ {}} [get_full_name $pin]]
}

proc on_macro {pin} {
  return [expr {![get_property $pin is_port] && [string match {RM_IHPSG13_*} [get_property [get_cells -of_objects $pin] ref_name]]}]
}

# what bounds a path, from its ends, its wires and its cells
proc path_limit {end kind} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set cells {}
  set arithmetic 0
  set wire 0.0
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      set wire [expr {$wire + [get_property $point arrival] - [get_property $previous arrival]}]
    }
    set previous $point
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {sg13g2_buf_*} $cell] || [string match {sg13g2_dlygate*} $cell]} {
      continue
    }
    lappend cells $cell
    if {[string match {sg13g2_xor*} $cell] || [string match {sg13g2_xnor*} $cell]} {
      incr arithmetic
    }
  }
  set points [get_property $end points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  set depth [expr {max([llength $cells] - 1, 0)}]
  if {$kind eq "hold"} {
    if {[on_macro $finish]} {
      return "SRAM input hold"
    } elseif {[get_property $start is_port]} {
      return "port input"
    } elseif {[get_property $finish is_port]} {
      return "port output"
    } elseif {[string match {*/SCD} [pin_name $finish]]} {
      return "scan data, depth $depth"
    } elseif {[regexp {/(RESET_B|SET_B)$} [pin_name $finish]]} {
      return "reset removal, depth $depth"
    }
    return "register to register, depth $depth"
  }
  if {[on_macro $start]} {
    return "SRAM read, depth $depth"
  } elseif {[on_macro $finish]} {
    return "SRAM input, depth $depth"
  } elseif {[get_property $start is_port] || [get_property $finish is_port]} {
    return "port budget, depth $depth"
  } elseif {$delay > 0 && $wire > 0.4 * $delay} {
    return [format "wire, %.0f%% of %.2f ns, depth %d" [expr {100 * $wire / $delay}] $delay $depth]
  } elseif {$arithmetic >= 0.25 * [llength $cells]} {
    return "arithmetic, $arithmetic XOR of depth $depth"
  }
  return "logic, depth $depth"
}

proc worst_paths {kind corner count} {
  set delay [expr {$kind eq "hold" ? "min" : "max"}]
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends]
  set lines {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    lappend lines [join [list $kind $corner [format %.4f [get_property $end slack]] \
      [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]] \
      [path_limit $end $kind]] "\t"]
  }
  return $lines
}

set kind $::env(REPORT_CHECK)
set file [open $::env(REPORT_PATHS) w]
foreach line [worst_paths $kind $corner $::env(REPORT_COUNT)] {
  puts $file $line
}

# worst and total negative slack at the corner
set delay [expr {$kind eq "hold" ? "min" : "max"}]
set slacks [lmap end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0] { get_property $end slack }]
set worst [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay $delay -corner $corner \
  -endpoint_path_count 1] { get_property $end slack }]]
puts $file [format "# %s %s worst %.4f ns, total negative %.4f ns over %d ends" $kind $corner \
  $worst [tcl::mathop::+ 0.0 {*}$slacks] [llength $slacks]]
close $file
puts "wrote $::env(REPORT_PATHS)"
