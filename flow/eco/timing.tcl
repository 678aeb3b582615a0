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

proc eco_report_timing {label} {
  set path $::env(ECO_REPORTS)/timing_$label.rpt
  set file [open $path w]
  puts $file "setup wns [sta::format_time [sta::worst_slack_cmd max] 4] tns [sta::format_time [sta::total_negative_slack_cmd max] 4]"
  puts $file "hold wns [sta::format_time [sta::worst_slack_cmd min] 4] tns [sta::format_time [sta::total_negative_slack_cmd min] 4]"
  close $file
  foreach pin $::env(ECO_WATCH_PINS) {
    report_checks -path_delay min -corner fast -to [get_pins $pin] -format full_clock -digits 4 >> $path
  }
  report_checks -path_delay max -corner slow -group_path_count 3 -digits 4 >> $path
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 4 >> $path
  set file [open $path]
  puts "eco: timing $label"
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(setup|hold) } $line] || [regexp {slack \(} $line]} {
      puts "  $line"
    }
  }
  close $file
}
