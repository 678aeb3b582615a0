source $::env(FLOW_DIR)/eco/procs.tcl
source $::env(FLOW_DIR)/eco/timing.tcl

eco_read_corners
eco_restore $::env(ECO_REPAIR_FROM)
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/fastroute.tcl
set block [ord::get_db_block]

eco_extract $::env(ECO_REPAIR_FROM)
eco_report_timing $::env(ECO_REPAIR_FROM)

# on extracted wires the last steps may also size the clock tree, which the
# near misses of the new unit need
global_route -start_incremental
eco_repair {repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)} \
  {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}[lsearch -all -inline -not -exact $::eco_setup_flags -skip_last_gasp]} \
  {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves -copy_registers off}

if {[eco_macro_diodes] > 0} {
  set ::eco_movable [lsort $::eco_new_cells]
  eco_legalize
}

eco_destroy_wires
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/congestion_repair.rpt
eco_save $::env(ECO_REPAIR_TO)
