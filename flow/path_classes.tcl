foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

set ::clock_tree_built [expr {[info exists ::env(PATHS_CLOCK_TREE)] && $::env(PATHS_CLOCK_TREE)}]
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PATHS_PARASITICS)] && $::env(PATHS_PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# first matching rule names the class, startpoint or endpoint as given
set rules {
  sram_read   start {*/A_DOUT*}
  sram_input  end   {*u_macro/A_*}
  ports       start port
  ports       end   port
  solver      end   {u_kernel_solver.*}
  derotator   end   {u_derotator.*}
  sine_cosine end   {u_phase_tracker.*}
  taps        end   {u_deconv_filter.*}
}
set classes {sram_read sram_input solver derotator sine_cosine taps ports other}

proc path_class {start start_port finish finish_port} {
  foreach {name side pattern} $::rules {
    if {$pattern eq "port"} {
      if {($side eq "start" && $start_port) || ($side eq "end" && $finish_port)} {
        return $name
      }
      continue
    }
    set pin [expr {$side eq "start" ? $start : $finish}]
    if {[string match $pattern $pin]} {
      return $name
    }
  }
  return other
}

foreach class $classes {
  set worst($class) ""
  set failing($class) 0
  set worst_path($class) ""
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  error "no setup paths found"
}
foreach end $ends {
  set startpoint [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set start [get_full_name $startpoint]
  set finish [get_full_name $endpoint]
  set class [path_class $start [get_property $startpoint is_port] $finish [get_property $endpoint is_port]]
  set slack [get_property $end slack]
  if {$slack eq "INF" || $slack eq ""} {
    continue
  }
  if {$slack < 0} {
    incr failing($class)
  }
  if {$worst($class) eq "" || $slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) "$start -> $finish"
  }
}

puts "endpoints [llength $ends]"
puts [format "%-12s %9s %8s  %s" class worst failing "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    puts [format "%-12s %9s %8d" $class - 0]
  } else {
    puts [format "%-12s %9.3f %8d  %s" $class $worst($class) $failing($class) $worst_path($class)]
  }
}

# each macro's worst read: the time from its clock pin to A_DOUT and from
# A_DOUT to the capturing register, and the slack there
puts ""
puts [format "%-44s %8s %8s %8s %8s %8s" macro clock a_dout after_dout slack endpoint]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set paths [find_timing_paths -path_delay max -from [get_pins $name/A_DOUT*] -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no read path from $name"
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set dout_arrival [get_property [lindex $points 0] arrival]
  if {![string match "*/A_DOUT*" [get_full_name [get_property [lindex $points 0] pin]]]} {
    error "read path from $name does not start at A_DOUT"
  }

  # the clock pin is not a point of the path, so its arrival comes from the report
  sta::with_output_to_variable report {
    report_checks -path_delay max -from [get_pins $name/A_DOUT*] -format full_clock_expanded
  }
  set clock_arrival ""
  foreach line [split $report "\n"] {
    if {[regexp {^\s*\S+\s+(\S+)\s+\S\s+\S+/A_CLK } $line -> time]} {
      set clock_arrival $time
      break
    }
  }
  if {$clock_arrival eq ""} {
    error "read report of $name has no clock pin line"
  }
  set end_arrival [get_property [lindex $points end] arrival]
  puts [format "%-44s %8.3f %8.3f %8.3f %8.3f %s" $name $clock_arrival \
    [expr {$dout_arrival - $clock_arrival}] [expr {$end_arrival - $dout_arrival}] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
