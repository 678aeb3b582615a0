# the open reader's view of the routed DEF, extracted as sign-off extracts it
foreach lef $::env(SPLIT_LEFS) {
  read_lef $lef
}
read_def $::env(SPLIT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPLIT_SPEF)
