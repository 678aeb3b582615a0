source [file join [file dirname [info script]] read_corner.tcl]

# a fresh session reads the hand-off file alone
read_sdc $::env(HANDOFF_SDC)

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  dict set ports [get_full_name $port] $port
}

set misses 0
set compared 0
set table [open $::env(HANDOFF_SLACK)]
while {[gets $table line] >= 0} {
  lassign $line port setup hold
  if {![dict exists $ports $port]} {
    puts "MISS $port: no such port"
    incr misses
    continue
  }
  set port_object [dict get $ports $port]
  foreach bound {max min} expected [list $setup $hold] {
    set slack [get_property $port_object slack_$bound]
    incr compared
    if {$slack eq $expected} continue
    if {![string is double -strict $expected] || ![string is double -strict $slack]
        || [string match -nocase *inf* "$slack $expected"] || abs($slack - $expected) > 0.0005} {
      puts "MISS $port $bound: slack $slack, expected $expected"
      incr misses
    }
  }
}
close $table

if {$compared == 0} {
  puts "MISS no port slack compared"
  incr misses
}
puts "$::env(HANDOFF_SDC): $compared port slacks compared, $misses differ"
if {$misses} {
  exit 1
}
