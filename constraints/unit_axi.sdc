# The register interface synthesized alone, for the size table: the AXI clock
# on its axi_clk port. Ports carry no budget here.
create_clock -name axi_clk -period 15.908 [get_ports axi_clk]
