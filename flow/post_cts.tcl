# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
