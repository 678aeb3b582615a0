source [file join [file dirname [info script]] read_corner.tcl]

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# the written file holds every value as a number, and the port delays keep their reference
# register, because a latency folded into the numbers loses the tree's common-path credit
set raw $::env(HANDOFF_SDC).raw
write_sdc -no_timestamp -digits 6 $raw

set source [open $raw]
set sdc [open $::env(HANDOFF_SDC) w]
puts $sdc "# dubhe_cpe $::env(HANDOFF_MODE) mode at the $::env(HANDOFF_CORNER) corner, from the routed database"
while {[gets $source line] >= 0} {
  if {[regexp {^#} $line] || $line eq ""} continue
  if {[regexp {^\s*(source|proc|if|foreach|set) } $line]} {
    error "not a plain constraint: $line"
  }
  puts $sdc $line
}
close $source
close $sdc
file delete $raw

# worst slack at each port, for the check that reads the file back
set table [open $::env(HANDOFF_SLACK) w]
foreach port [concat [all_inputs] [all_outputs]] {
  puts $table [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $table
