# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins
# Each SRAM clock pin gets a chain of buffers of its own, on a branch that
# leaves the clock at its port, sized for the specification's lead on the
# registers at the slow corner. Its read access takes most of the period, and
# its inputs need up to 1.4 ns of hold.
source $::env(FLOW_DIR)/sram_clock.tcl
sram_clock_attach $::sram_clock_pins $::env(SRAM_CLOCK_LEAD) $::env(SRAM_CLOCK_BRANCH_BUFFER)

# the axi_aclk registers are brought to the clk registers' mean arrival, so
# that the two clock pins keep the relation that the crossings are timed with
source $::env(FLOW_DIR)/clock_match.tcl
clock_match {*}$::env(CLOCK_MATCH)

repair_timing_helper
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
sram_clock_report $::sram_clock_pins
