# slow and fast corners, each on its own extraction, as sign-off reads them
proc eco_read_corners {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library $::env(ECO_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
}

# the rules hold one corner, so each corner scales every capacitance by its
# own factor, which is sign-off's spread
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  set nominal $::env(ECO_RESULTS)/${name}_nominal.spef
  write_spef $nominal
  foreach corner {slow fast} {
    set factor $::env(ECO_[string toupper $corner]_CAPACITANCE)
    set spef $::env(ECO_RESULTS)/${name}_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $factor PF/" $nominal > $spef
    if {[catch {exec grep -q "^\\*C_UNIT $factor PF\$" $spef}]} {
      error "eco: no capacitance unit to scale in $nominal"
    }
    read_spef -corner $corner $spef
  }
}

# watched hold endpoints, chosen on the base before the edit: the caller's
# list, or else the base's worst ones at the fast corner
proc eco_choose_watch_pins {} {
  set pins [string trim $::env(ECO_WATCH_PINS)]
  if {$pins eq ""} {
    set count $::env(ECO_WATCH_COUNT)
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1 \
      -unique_paths_to_endpoint -sort_by_slack]
    set pins [lmap end [lrange $ends 0 [expr {$count - 1}]] {get_full_name [$end pin]}]
  }
  if {[llength $pins] == 0} {
    error "eco: no hold endpoint to watch in the base"
  }
  foreach pin $pins {
    if {[eco_watch_target $pin] eq ""} {
      error "eco: watched pin $pin is not in the base"
    }
  }
  eco_write_list $::env(ECO_WATCH_LIST) $pins
}

proc eco_watch_pins {} {
  if {![file exists $::env(ECO_WATCH_LIST)]} {
    error "eco: no list of watched pins in $::env(ECO_WATCH_LIST)"
  }
  return [eco_read_list $::env(ECO_WATCH_LIST)]
}

# an endpoint is a pin or an output port
proc eco_watch_target {name} {
  set target [get_pins -quiet $name]
  if {[llength $target] == 0} {
    set target [get_ports -quiet $name]
  }
  return $target
}

# the edit may remove a watched endpoint, so that reads as gone, not as an error
proc eco_watch_slack {name} {
  set target [eco_watch_target $name]
  if {$target eq ""} {
    return gone
  }
  set ends [find_timing_paths -path_delay min -corner fast -to $target]
  if {[llength $ends] == 0} {
    return unconstrained
  }
  return [sta::format_time [[lindex $ends 0] slack] 4]
}

proc eco_report_timing {label} {
  set path $::env(ECO_REPORTS)/timing_$label.rpt
  set file [open $path w]
  puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 4] tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
  puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 4] tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"

  # watched pins beside their slack in the base
  set base [dict create]
  set base_path $::env(ECO_REPORTS)/timing_base.rpt
  if {$label ne "base" && [file exists $base_path]} {
    set base_file [open $base_path]
    foreach line [split [read $base_file] "\n"] {
      if {[regexp {^watch (\S+) hold (\S+)} $line -> pin slack]} {
        dict set base $pin $slack
      }
    }
    close $base_file
  }
  set watched [eco_watch_pins]
  foreach pin $watched {
    set line "watch $pin hold [eco_watch_slack $pin]"
    if {[dict exists $base $pin]} {
      append line " base [dict get $base $pin]"
    }
    puts $file $line
  }
  close $file
  foreach pin $watched {
    set target [eco_watch_target $pin]
    if {$target ne ""} {
      report_checks -path_delay min -corner fast -to $target -format full_clock -digits 4 >> $path
    }
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 4 >> $path
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 4 >> $path
  set file [open $path]
  puts "eco: timing $label"
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(setup|hold|watch) } $line] || [regexp {slack \(} $line]} {
      puts "  $line"
    }
  }
  close $file
}
