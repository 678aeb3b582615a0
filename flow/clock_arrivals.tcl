source [file join [file dirname [info script]] read_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# macros are found by their masters' class, not by name
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] [[$inst getMaster] getName]
  }
}

# arrival of each clock's rising edge at every register and macro clock pin,
# early and late, with the constraints' derates
set report [open $::env(CLOCK_ARRIVALS) w]
puts $report "corner $::env(HANDOFF_CORNER)"
foreach clock [all_clocks] {
  puts $report [format "clock %s %.4f" [get_name $clock] [get_property $clock period]]
}
dict for {inst master} $macros {
  puts $report "macro $inst $master"
}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [get_cells -of_objects $pin]]
  set kind [expr {[dict exists $macros $inst] ? "sram" : "register"}]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {$clocks eq ""} {
    set clocks "none"
  }
  puts $report [format "%s %s %s %.4f %.4f" $kind [join $clocks ","] [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
puts $report "end"
close $report
