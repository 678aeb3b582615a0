source [file join [file dirname [info script]] read_corner.tcl]

# the constraints propagate the clocks once the tree is built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
