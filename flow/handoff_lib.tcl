foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(HANDOFF_SPEF)

# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
