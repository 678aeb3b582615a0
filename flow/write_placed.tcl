source $::env(FLOW_DIR)/buffer_scan_mode.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog $::env(RESULTS_DIR)/3_3_place_gp.v
