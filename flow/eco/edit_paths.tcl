# worst setup or hold path into and out of each edited flop at one corner, on
# sign-off's parasitics of that corner, one corner a session
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
source $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set check $::env(PATHS_CHECK)
set delay [expr {$check eq "setup" ? "max" : "min"}]
set table [open $::env(PATHS_TABLE) w]
puts $table "flop\tside\tcheck\tcorner\tslack_ns\tstartpoint\tendpoint"
set edits [open $::env(ECO_EDIT_LIST)]
gets $edits
while {[gets $edits line] >= 0} {
  set fields [split $line ,]
  set flop [string map {\\ {}} [lindex $fields 1]]
  set side [lindex $fields 3]
  set spare [lindex $fields 4]
  if {$side eq "d"} {
    set paths [find_timing_paths -path_delay $delay -through [get_pins $spare/Y] -to [get_pins $flop/D]]
  } else {
    set paths [find_timing_paths -path_delay $delay -from [get_pins $flop/CLK] -through [get_pins $spare/Y]]
  }
  if {[llength $paths] == 0} {
    puts "edit paths: no $check path through $spare"
    exit 1
  }
  set path [lindex $paths 0]
  puts $table [join [list $flop $side $check $::env(PATHS_CORNER) [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $edits
close $table
