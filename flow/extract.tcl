source [file join [file dirname [info script]] extract_corners.tcl]
read_db $::env(LAYOUT_ODB)
restore_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_SPEF)
