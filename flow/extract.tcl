read_db $::env(LAYOUT_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(HANDOFF_SPEF)
