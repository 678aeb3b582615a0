source $::env(FLOW_DIR)/eco/procs.tcl

eco_restore $::env(ECO_ROUTE_FROM)
source $::env(FLOW_DIR)/fastroute.tcl

set report $::env(ECO_REPORTS)/$::env(ECO_ROUTE_TO)_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
if {[file size $report] > 0} {
  error "eco: the router left violations, listed in $report"
}
puts "eco: no routing violations"
check_antennas -report_file $::env(ECO_REPORTS)/$::env(ECO_ROUTE_TO)_antennas.rpt
eco_save $::env(ECO_ROUTE_TO)
