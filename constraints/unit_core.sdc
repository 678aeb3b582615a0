# One unit synthesized alone, for the size table: the core clock on the unit's
# clk port. Ports carry no budget here; the block's budgets are in func.sdc.
create_clock -name core_clk -period 7.954 [get_ports clk]
