source $::env(FLOW_DIR)/eco/procs.tcl

eco_restore $::env(ECO_FINISH_FROM)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_FINAL_ODB)
