foreach library $::env(INSERTION_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(INSERTION_NETLIST)
link_design $::env(INSERTION_TOP)
read_spef $::env(INSERTION_SPEF)

set ::clock_tree_built 0
source $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]

# the views' point: a clock slew of 0 at each clock pin, no driving cell and
# no derate, so that the figures sit beside the views' clock-to-output
set clock_ports [concat {*}[lmap clock [all_clocks] { $clock sources }]]
foreach pin $clock_ports {
  set port [get_ports [get_full_name $pin]]
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags none] \
    [sta::parse_min_max_all_flags none]
  set_input_transition 0 $port
}
unset_timing_derate
sta::find_timing

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

# a rising clock's earliest or latest arrival at a pin, or nothing
proc arrival {pin clock side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\s[v^](?:min|max) (\S+) ([v^])\s} [$path tag] -> name mark]} continue
    if {$name ne [get_name $clock] || $mark ne "^"} continue
    set time [expr {[$path arrival] - [$clock time rise]}]
    if {$found eq "" || [tcl::mathfunc::$side $time $found] == $time} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# registers as sign-off counts them: rising-edge flops, without the SRAMs and
# without the clock gates, whose outputs are clocks
set table [open $::env(INSERTION_TABLE) w]
puts $table "corner\t$::env(INSERTION_CORNER)"
foreach clock [all_clocks] {
  set count 0
  set sum 0.0
  set first {}
  set last {}
  set skipped 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property [$cell liberty_cell] is_memory]} {
      incr skipped
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      incr skipped
      continue
    }
    set early [arrival $pin $clock min]
    set late [arrival $pin $clock max]
    if {$early eq "" || $late eq ""} {
      error "no rising [get_name $clock] arrival at [get_full_name $pin]"
    }
    incr count
    set sum [expr {$sum + ($early + $late) / 2}]
    if {$first eq "" || $early < $first} {
      set first $early
    }
    if {$last eq "" || $late > $last} {
      set last $late
    }
  }
  if {!$count} {
    error "no register on [get_name $clock]"
  }
  foreach source [$clock sources] {
    puts $table [join [list clock [get_name $clock] [get_full_name $source] $count $skipped \
      [ns [expr {$sum / $count}]] [ns $first] [ns $last]] \t]
  }
}
puts $table end
close $table
