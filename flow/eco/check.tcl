source $::env(FLOW_DIR)/eco/procs.tcl
source $::env(FLOW_DIR)/eco/timing.tcl

eco_read_corners
set name $::env(ECO_CHECK_NAME)
if {[file exists $::env(ECO_CHECK)]} {
  read_db $::env(ECO_CHECK)
} else {
  eco_restore $::env(ECO_CHECK)
}
read_sdc $::env(ECO_SDC)
eco_extract $name
if {$name eq "base"} {
  eco_choose_watch_pins
}
eco_report_timing $name
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORTS)/limits_$name.rpt

# the flow's own reading, with the fast corner's wires at nominal capacitance
read_spef -corner fast $::env(ECO_RESULTS)/${name}_nominal.spef
set path $::env(ECO_REPORTS)/watch_${name}_nominal.rpt
close [open $path w]
foreach pin [eco_watch_pins] {
  set target [eco_watch_target $pin]
  if {$target ne ""} {
    report_checks -path_delay min -corner fast -to $target -digits 4 >> $path
  }
}
