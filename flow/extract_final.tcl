# the flow's own extraction of the final layout at one corner, for the path report
source $::env(FLOW_DIR)/extract_corners.tcl

set corner [lindex $::env(CORNER_CAPACITANCE) 0]
define_corners $corner
foreach library $::env(REPORT_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(LAYOUT_ODB)
extract_corners $::env(REPORT_DIR)/final
