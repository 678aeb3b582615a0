foreach library $::env(ARCS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ARCS_NETLIST)
link_design $::env(ARCS_TOP)
read_spef $::env(ARCS_SPEF)

# The port budgets stay on the bare clocks, with no reference pin, since the
# arcs count from the clock pins and never read them.
set ::clock_tree_built 0
source $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ns {seconds} {
  format %.5f [expr {$seconds * 1e9}]
}

proc port_pin {port} {
  sta::get_port_pin_error pin $port
}

proc vertex {port} {
  lindex [[port_pin $port] vertices] 0
}

proc edge_name {mark} {
  expr {$mark eq "^" ? "rise" : "fall"}
}

# the earliest or latest value of a key
proc keep {name key value side} {
  upvar $name found
  if {![dict exists $found $key] || [tcl::mathfunc::$side $value [dict get $found $key]] == $value} {
    dict set found $key $value
  }
}

set table [open $::env(ARCS_TABLE) w]
proc emit {args} {
  puts $::table [join $args \t]
}

set inputs {}
foreach port [get_ports *] {
  set direction [sta::port_direction $port]
  if {$direction ni {input output}} continue
  emit port [get_full_name $port] $direction
  if {$direction eq "input"} {
    lappend inputs $port
  }
}

# operating point: each input at the slew of the constraints' driving cell,
# without the cell's delay, and each output at the constraints' load
sta::find_delays
foreach port $inputs {
  set name [get_full_name $port]
  set slews {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set slew [[vertex $port] slew $rf $side]
      lappend slews [ns $slew]
      set_input_transition -$rf -$side [ns $slew] $port
    }
  }
  emit slew $name {*}$slews
}

# set_driving_cell has no undo, and a drive cell of NULL leaves the ports to
# their set_input_transition
foreach port $inputs {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags none] \
    [sta::parse_min_max_all_flags none]
}
foreach port [all_outputs] {
  emit load [get_full_name $port] [format %.5f [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}

# setup and hold at each input, with the on-chip variation of the constraints,
# since a chip-level run derates no check of the block's views
set clock_ports [lmap pin [concat {*}[lmap clock [all_clocks] { $clock sources }]] { get_full_name $pin }]
set combinational {}
foreach port $inputs {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  foreach rf {rise fall} {
    set worst {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
        -endpoint_path_count 1] {
      if {[$end is_output_delay]} {
        lappend combinational $port
        continue
      }
      if {![$end is_check] && ![$end is_gated_clock]} continue
      set start [[$end path] start_path]
      set data [expr {[$end data_arrival_time] - [$start arrival]}]
      set clock_edge [$end target_clk_edge]
      set clock [$clock_edge clock]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set kind setup
        set value [expr {$data - $latency + [$end margin]}]
      } else {
        set kind hold
        set value [expr {$latency - $data + [$end margin]}]
      }
      foreach source [$clock sources] {
        keep worst [list $kind [get_full_name $source] [edge_name [$clock_edge transition]]] $value max
      }
    }
    dict for {key value} $worst {
      lassign $key kind clock edge
      emit $kind $name $clock $edge $rf [expr {$kind eq "setup" ? "max" : "min"}] [ns $value]
    }
  }
}

# delays without the derate, which a chip-level run applies to the views'
# arcs as to those of any other cell
unset_timing_derate
sta::find_timing

# insertion delay, each clock's earliest and latest arrival over its sinks
foreach clock [all_clocks] {
  set range {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    foreach side {min max} {
      foreach rf {rise fall} {
        set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {\s[v^](?:min|max) (\S+) ([v^])\s} [$path tag] -> name mark] || $name ne [get_name $clock]} continue
          set edge [edge_name $mark]
          keep range [list $edge $side] [expr {[$path arrival] - [$clock time $edge]}] $side
        }
        $paths finish
      }
    }
  }
  foreach source [$clock sources] {
    dict for {key time} $range {
      lassign $key edge side
      emit insertion [get_full_name $source] [get_full_name $source] $edge $edge $side [ns $time]
    }
  }
}

# clock to output, each output's earliest and latest arrival from each clock edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  set arrivals {}
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [[vertex $port] path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[[[$path start_path] pin] is_top_level_port]} continue
        if {![regexp {\s[v^](?:min|max) (\S+) ([v^])\s} [$path tag] -> clock mark]} continue
        set clock [sta::find_clock $clock]
        if {$clock eq "NULL" || [$clock is_virtual]} continue
        set edge [edge_name $mark]
        set time [expr {[$path arrival] - [$clock time $edge]}]
        foreach source [$clock sources] {
          keep arrivals [list [get_full_name $source] $edge $rf $side] $time $side
        }
      }
      $paths finish
    }
  }
  dict for {key time} $arrivals {
    lassign $key clock edge rf side
    emit output $name $clock $edge $rf $side [ns $time]
  }
}

# input to output
foreach port [lsort -unique $combinational] {
  set name [get_full_name $port]
  set delays {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -to [all_outputs] -path_delay min_max \
        -group_path_count 1000000 -endpoint_path_count 1] {
      if {![$end is_output_delay]} continue
      set side [$end min_max]
      set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      keep delays [list [get_full_name [$end pin]] [edge_name [$end end_transition]] $side] $delay $side
    }
  }
  dict for {key delay} $delays {
    lassign $key output rf side
    emit combinational $output $name any $rf $side [ns $delay]
  }
}

emit end
close $table
